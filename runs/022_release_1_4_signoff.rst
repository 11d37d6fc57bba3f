.. ----------------------------------------------------------------------------
.. 022_release_1_4_signoff.rst  Layout and sign-off of the ECO-ready base
.. ----------------------------------------------------------------------------

==============================================
022 Layout and sign-off of the ECO-ready base
==============================================

Stage: ``make sp-finish`` from release 1.3's synthesised netlist on release
1.0's die, trial layouts of the spare and tree stages in a folder of their
own (``SP_DIR``) judged with sign-off's slack run and the project's clock
check, ``make sp-views``, ``signoff run signoff/verdict_engine_spares.toml``
and then ``--record`` on the chosen layout (flow files of commit a63f2db),
then the project's checks, the floorplan check, both correlations, the tight
paths, the spare flops' arrivals and the power reports, at 8 threads.

Cause and fix
=============

Spare placement. The first spare stage laid each group's cells side by side
on the site grid. The detailed placer then stopped with ``Blocked layers
check failed (85)`` on the spare flops: ``SDFHx1`` has M2 shapes, and the
power grid's via stacks stand at every strap, about every 1.5 um along a row
at its upper or lower rail. The stage now reads the stacks' x spans row by
row and moves each flop along its row, a site at a time, until it is clear
of them; gates, with M1 alone, may stand under a stack. A first version that
took every supply shape as taken space found no room at all, because the
rails and the M1 to M2 via arrays under them run the length of a row.

Names. The first full sign-off failed ``gatesim``, ``equiv``, ``rtl``,
``structure``, ``crossings``, ``frozen``, ``power``, ``ir`` and
``parasitics``: the tie nets were named like their tie cells
(``spare_g00_tie_hi``), so sign-off's netlist reader refused a cell with a
signal's name, and the SPEF's nodes ``spare_g00_tie_hi:6`` read as pins. The
tie nets are now ``spare_gNN_low`` and ``spare_gNN_high``.

Group count. A staggered grid of 19 um with eight phases, and groups added
where a row is still out of reach, gives 49 to 56 groups; the best phase
gives 52, 39 on one row and 13 folded over two in the macro channels. A
greedy cover over candidate places did no better (more than 60 groups on
every fourth row), so the grid stays.

Spare flops on the tree. Hung by arrival alone on the leaf nearest the mean,
many flops gathered on the few free-running leaves, and one leaf with eight
spare flops up to 40 um away reached 445 ps. Most registers sit behind
clock gates, so only 53 of 928 leaves are free-running. The stage now limits
a leaf to two spare flops, looks first within 20 um and then 40 um, prices
the wire at 0.5 ps a micron, and moves a flop that lands outside the
registers' window by its own measured cost, for up to six rounds.

Root buffer. The first layouts with the spares had every register about
21 ps later at the tree stage than release 1.3 (mean 273.4 ps against
252.6 ps). The tree builder had put its root buffer at (73.8, 44.0) um, 107 um
from the clock pin, against (83.2, 86.0) um in release 1.3, so the port's
driver saw a long wire (24.6 ps into the root against 15.9 ps) and the root
a wider net (55.6 ps against 39.8 ps). The tree stage now moves the root
buffer below the clock pin, at the top of the central band, which gave a
mean of 245.7 ps at the tree stage.

Release 1.3's worst pair
========================

With sign-off's SS parasitics of release 1.3's rebuilt layout, the project's
clock check gives 78.7 ps, late ``u_apb_registers.state[0]`` against early
``u_action_dispatch.u_free_fifo.ring_entry[1].entry_data[25]``, with 7.5 ps
of common path at the root. Their clock paths:

.. code-block:: text

   state[0] (ungated)        clk 17.0, clkbuf_0 60.0, clkbuf_1_0__f 110.4, clkbuf_leaf_10 156.1,
                             clkbuf_3_4_0 202.5, clkbuf_4_4__f 243.1, clkbuf_leaf_63 288.5, CLK 289.5 ps
   entry_data[25] (gated)    clk 14.7, clkbuf_0 52.5, clkbuf_1_1__f 95.8, clkbuf_leaf_17 127.9,
                             u_entry_gate.u_icg 173.1, clkbuf_leaf_0__08936_ 203.2, CLK 203.4 ps

The ungated register hangs five buffers below the root, behind a leaf
buffer that drives a further level of the tree, and the gated one two
levels below the root with its gate and one buffer after it. The builder
balances each gate's clock pin as a sink and the gate's own tree below it
by its estimate, and after routing the late arrivals spread over 45 ps. Two
changes of the tree stage were judged on the same layout, routed and timed
with sign-off's parasitics.

================================================= ============= =============== =================
Tree stage                                        Skew with OCV Latest arrival  Port registers
                                                                                from 238.9 ps
================================================= ============= =============== =================
Release 1.3's, root below the clock pin           77.3 ps       285.6 ps        +22.7 ps
As above, 31 clock gates moved by estimate        80.3 ps       286.6 ps        -21.9 ps
As the first, builder's skew bound 25 ps for 40   84.9 ps       296.9 ps        +23.5 ps
================================================= ============= =============== =================

Moving each register clock gate to the tree net that brings its registers
nearest the mean by the tree stage's estimate (within 20 um, two gates more
a net, four rounds) left the routed spread as wide, with a new late gated
bank register. The tighter bound drew the registers closer (port registers
within 20.5 ps of their mean) but spread the macro pins, since the macro
gates' nets then offered fewer arrivals to choose from, and the pair became
the CPU map's clock against a counter's read clock. Neither was kept.

Sign-off
========

The first sign-off of the chosen layout failed only ``rebuilt`` (no views
were committed yet) and ``record``. With the views committed,
``SIGNOFF PASS verdict_engine_spares: 30 passed``, with antenna, levels and
faults not applicable and ``record`` writing its 16 figures to
``runs/signoff.csv``. ``frozen`` found release 1.0's ports, pins, pin order
and outline unchanged, ``rebuilt`` found the committed views equal to those
built and the abstract equal to release 1.0's, ``equiv`` proved 8,308 of
8,308 register next states with the spare flops in the layout, and
``goals`` read 988 verdicts per 1,000 cycles, 10 cycles of latency, a die of
24,497 um2 and ``power_mw`` 47.665 mW against the goal of 50 mW.

================================ ============================ ============================
Figure                           Release 1.3 (run 020)        Release 1.4
================================ ============================ ============================
Setup at SS, func                +49.9 ps                     +36.4 ps
Hold at SS, func and shift       +36.6 ps                     +44.1 ps
Hold at FF, func and shift       +11.2 ps                     +15.6 ps
Setup at SS, shift               +789.5 ps                    +740.6 ps
Clock insertion, latest at SS    289.6 ps                     285.0 ps
Skew with OCV                    78.7 ps                      78.1 ps
Port registers from 238.9 ps     +20.9 ps                     +24.1 ps
Starting utilisation             51.95%                       52.35%
Placed cells                     48,952                       50,325
Synthesised cells, synth_cells   30,689                       30,689
Cell area                        6,931.3 um2                  7,063.9 um2
Static IR drop                   0.76% (5.3 mV)               0.76% (5.3 mV)
Sign-off's ``power_mw``          47.54 mW                     47.66 mW
Power by the kit's views         15.54 mW                     15.66 mW
Allowance for the drop analysis  32.00 mW                     32.00 mW
Verdict                          SIGNOFF PASS                 SIGNOFF PASS
================================ ============================ ============================

The worst setup path is the statistics add with its bypass, from the packet
counter's read data to its write data. The worst hold path, +15.6 ps at FF,
is a chain link from a spare flop, ``spare_g49_flop_1/QN``, into the scan
input of ``u_record_store.g_bank[1].address[4]``, as the plan expected of
the spare flops' links. The fourteen macro clock pins draw 8.559 mW, as in
release 1.3, each toggling in exactly its enable's share of cycles (``make
macro-clock-power``). The tight paths are +34.0 ps (statistics add),
+295.3 ps (bank read) and +60.4 ps (head select and arbiter loop).

The project's checks passed (``runs/hand_off_rules_1_4.txt``):

.. code-block:: text

   clock_insertion: PASS 285.0 ps latest arrival at SS over 8255 register and 14 macro clock pins of clk, limit 350 ps (mean 239.9 ps ...)
   clock_skew: PASS 78.1 ps with OCV, late u_intake.g_skid[2].g_entry[1].word[7]$_DFF_P_/CLK against early u_action_dispatch.decide_handle[8]$_DFF_P_/CLK, common-path credit 7.4 ps at clkbuf_0_clk/Y, limit 80 ps
   port_reference: PASS +24.1 ps worst of 983 port registers from the reference arrival 238.9 ps, ... limit 30 ps (own mean 239.9 ps)
   scan_chains: PASS 32 chains of 91 to 266 flops, limit 400 (8334 of 8334 scan flops on chains ...)
   spares_reach: PASS 59930 row points, the worst 19.99 um from a group's centre with half a row and a step, limit 20 um

The macro clock pins lie from -9.0 to +15.6 ps of the mean (release 1.3:
-21.4 to +12.2 ps). ``make sp-spare-arrivals`` gives the 104 spare flops
from 217.5 to 252.2 ps, midway between early and late, inside the design's
registers' 216.6 to 263.0 ps (mean 240.0 ps); 56 hang on free-running leaves
and 48 behind a clock gate. The reference check, the spare check and the
arrival report each failed on their bad inputs. The floorplan check passed
at 52.35% (54.94% placed), the five models lay within 2.0 ps of the flat
block, and the standalone SDC files matched the constraints in both modes at
SS and FF.

Not checked
===========

The spare cells were not used for a trial change, so no change in metal
alone has yet been routed on this layout. The layout was not compared with
release 1.3's beyond the figures above.

.. ----------------------------------------------------------------------------
.. 020_release_1_3_signoff.rst  Layout and sign-off of the low-power drop-in
.. ----------------------------------------------------------------------------

================================================
020 Layout and sign-off of the low-power drop-in
================================================

Stage: ``make lp-finish`` from synthesis on release 1.0's die, eight variants
of the tree stage judged at the tree and at global route in the working
tree, ``make lp-views``, ``signoff run signoff/verdict_engine_lp.toml
--record`` on the chosen layout (flow files of commit 8c08de2), then the
project's checks, the floorplan check, both correlations, the tight paths,
the gate timing and the power reports, at 8 threads.

Cause and fix
=============

The plan's macro gate, ``ICGx8DC``, could not be placed. The detailed placer
stopped on all fourteen with ``DPL-0036``, and ``check_placement`` gave
``Blocked layers check failed (14)``. Every gate of the kit's ``DC`` family
has M2 pins 36 nm from the cell's lower and upper edges, which the
legaliser refuses beside the M2 rails on every row. ``ICGx5``, whose M2
shapes lie in the cell's middle like ``ICGx1``'s, placed at once. The
wrapper instantiates it in RVT, which has the kit's simulation model, and
the tree stage gives it the SLVT twin. ``make lp-gate-cells`` gives the cells
alone into a macro pin's load at SS.

========================== ============ ============
Cell, 28 fF, 35 ps in      Delay        Slew
========================== ============ ============
``ICGx1``, RVT             201.7 ps     398.9 ps
``ICGx5``, LVT             57.3 ps      72.1 ps
``ICGx5``, SLVT            47.1 ps      62.8 ps
``ICGx8DC``, LVT           37.4 ps      45.0 ps
``BUFx12f``, LVT (1.0)     34.9 ps      35.2 ps
========================== ============ ============

Hung on the net of the leaf buffer nearest its pin, as release 1.0's macro
buffer was, the gate brought its macro pin late, since it takes longer than
the buffer. The variants below were judged on the tree stage's arrivals at
SS, which estimate the wires, and the chosen one on sign-off's parasitics.

=============================================== ============ =========== ============= ==========
Variant                                         Register     Macro pins  Skew with OCV Setup at
                                                insertion    from mean   (make checks) global route
=============================================== ============ =========== ============= ==========
a: LVT gate on the nearest leaf net             284.5 ps     +44.8 ps    not read      +18.0 ps
b: LVT, any tree net by arrival, one pass       280.1 ps     +44.0 ps    not read      +23.7 ps
c: LVT, any tree net, four timed rounds         295.0 ps     +15.6 ps    105.2 ps (1)  +45.7 ps
d: LVT, leaf nets only, four rounds             280.1 ps     +43.9 ps    not read      +41.3 ps
e: SLVT, leaf nets, two gates a net             274.0 ps     +25.4 ps    84.7 ps (2)   +20.7 ps
f: as e, three a net, latest pin first          277.9 ps     +31.4 ps    not read      +26.8 ps
g: as e, latest first, best of six rounds       276.3 ps     +30.3 ps    not read      +25.2 ps
h: as g, with one gate on a net higher up       274.5 ps     +18.1 ps    78.7 ps (3)   +27.5 ps
=============================================== ============ =========== ============= ==========

(1) sign-off's parasitics, the first sign-off below. (2) The flow's own
extraction. (3) The flow's own extraction and sign-off's, alike.

* a: The gates on the leaf nets were 22 ps slower than 1.0's buffers, and the
  counters' read clocks came 45 ps after the registers' mean.
* b and c: Hung on the nets higher up, with long wires, the gates loaded
  single-buffer nets. In c the macro pins came near the mean, but five gates
  on one such net delayed every register below it: the latest register
  arrival rose to 316.4 ps at sign-off and skew with OCV to 105.2 ps.
* d to g: Limited to the nets that drive leaf buffers, the tree stayed as
  the tree builder left it, but the earliest leaf nets near the counters
  filled up, and a third gate on a net delayed it.
* h: The leaf nets take two gates each and a net higher in the tree one,
  and each gate ends on the net that brought its pin nearest the mean over
  six rounds. The register tree keeps its insertion, and the pair that sets
  the skew is two registers, not a macro pin.

Variant h is the tree stage of release 1.3.

First sign-off
==============

Variant c was signed off first: ``SIGNOFF FAIL``, with only ``rebuilt`` (no
views were committed yet) and ``record`` failing, setup +59.0 ps, hold
+10.5 ps and ``power_mw`` 47.578 mW. The project's clock check failed it:

.. code-block:: text

   clock_skew: FAIL 105.2 ps with OCV, late u_apb_registers.state[0]$_DFFE_PP_/CLK against early u_action_dispatch.u_free_fifo.ring_entry[1].entry_data[25]$_DFF_P_/CLK, ... limit 80 ps

Sign-off
========

``SIGNOFF PASS verdict_engine_lp: 30 passed``, with antenna, levels and
faults not applicable and ``record`` writing its 16 figures to
``runs/signoff.csv``. ``frozen`` found release 1.0's ports, pins, pin order
and outline unchanged, ``rebuilt`` found the committed views equal to those
built and the abstract equal to release 1.0's, and ``goals`` read 988
verdicts per 1,000 cycles, 10 cycles of latency, a die of 24,497 um2 and
``power_mw`` 47.538 mW against the goal of 50 mW.

================================ ============================ ============================
Figure                           Release 1.1 (run 012)        Release 1.3
================================ ============================ ============================
Setup at SS, func                +54.1 ps                     +49.9 ps
Hold at SS, func and shift       +36.4 ps                     +36.6 ps
Hold at FF, func and shift       +9.3 ps                      +11.2 ps
Setup at SS, shift               +716.7 ps                    +789.5 ps
Placed cells                     48,898                       48,952
Logic cells, synthesised         30,180                       30,689
Cell area                        6,947.2 um2                  6,931.3 um2
Static IR drop                   1.18% (8.2 mV)               0.76% (5.3 mV)
Sign-off's ``power_mw``          76.65 mW                     47.54 mW
Verdict                          SIGNOFF PASS                 SIGNOFF PASS
================================ ============================ ============================

The worst setup path runs from ``u_intake.check_bank[7]`` to a queue head
register of the reorder tracker. The worst hold path, +11.2 ps at FF, runs
from ``scan_in[1]`` to ``u_reorder_tracker.g_row[3].row_bits[44]``, the
first flop of its chain.

The project's checks passed (``runs/hand_off_rules_1_3.txt``):

.. code-block:: text

   clock_insertion: PASS 289.6 ps latest arrival at SS over 8151 register and 14 macro clock pins of clk, limit 350 ps (mean 249.7 ps ...)
   clock_skew: PASS 78.7 ps with OCV, late u_apb_registers.state[0]$_DFFE_PP_/CLK against early u_action_dispatch.u_free_fifo.ring_entry[1].entry_data[25]$_DFF_P_/CLK, ... limit 80 ps
   port_reference: PASS +20.9 ps worst of 983 port registers from the reference arrival 238.9 ps, ... limit 30 ps (own mean 249.7 ps)
   slvt_share: PASS 1.6% of 48952 logic cells are SLVT, limit 32% ...
   scan_chains: PASS 32 chains of 91 to 263 flops, limit 400 ...

The reference check failed on its bad input, 60 ps before release 1.0's
mean. The floorplan check passed at 51.95% (54.49% placed), the five models
lay within 2.0 ps of the flat block, and the standalone SDC files matched
the constraints in both modes at SS and FF.

Macro gates
===========

``make lp-gate-timing`` gives each gate at SS in func mode, with sign-off's
parasitics. Every gate is ``ICGx5_ASAP7_75t_SL``.

============================== ========== ========= ========= ============= ===========
Macro clock pin                Gate clock Delay     Slew      Enable setup  Enable hold
============================== ========== ========= ========= ============= ===========
CPU map                        226.3 ps   49.2 ps   45.6 ps   +435.8 ps     +248.9 ps
Device map                     227.2 ps   49.4 ps   45.8 ps   +431.5 ps     +229.6 ps
Bank 0                         226.0 ps   52.2 ps   46.5 ps   +639.4 ps     +239.2 ps
Bank 1                         199.7 ps   46.7 ps   45.9 ps   +747.3 ps     +144.2 ps
Bank 2                         228.5 ps   49.6 ps   45.8 ps   +785.4 ps     +123.0 ps
Bank 3                         226.1 ps   49.3 ps   45.8 ps   +773.8 ps     +135.9 ps
Bank 4                         227.1 ps   47.6 ps   45.5 ps   +778.0 ps     +134.6 ps
Bank 5                         224.1 ps   52.0 ps   46.7 ps   +590.2 ps     +226.6 ps
Bank 6                         224.2 ps   52.3 ps   47.2 ps   +538.0 ps     +270.3 ps
Bank 7                         211.4 ps   49.9 ps   45.9 ps   +568.5 ps     +256.9 ps
Byte counter ``rclk``          229.2 ps   53.1 ps   46.4 ps   +673.7 ps     +167.0 ps
Byte counter ``wclk``          229.3 ps   53.1 ps   46.3 ps   +694.7 ps     +146.2 ps
Packet counter ``rclk``        206.8 ps   49.3 ps   46.6 ps   +596.9 ps     +240.2 ps
Packet counter ``wclk``        204.2 ps   47.4 ps   45.8 ps   +642.4 ps     +232.6 ps
============================== ========== ========= ========= ============= ===========

At FF the enables keep +58.9 ps of hold and the slew is 25.3 ps at most. In
shift the enables have the same hold and 10 ns of setup, since ``pclk`` and
``clk`` both run at 100 MHz there.

Power
=====

``make power-table`` and ``make macro-clock-table``, the latter from
``make macro-clock-power`` on release 1.1's power check (run 015) and on this
sign-off, give the figures below. Every figure rests on the macros'
typical-only views and is an estimate.

=============================== ============= =============
Figure at the workload          Release 1.1   Release 1.3
=============================== ============= =============
Sign-off's ``power_mw``         76.65 mW      47.54 mW
Allowance for the drop analysis 32.00 mW      32.00 mW
Power by the kit's views        44.65 mW      15.54 mW
Macros                          39.25 mW      10.15 mW
Clock tree                      1.86 mW       1.85 mW
Other logic                     3.54 mW       3.54 mW
Leakage, within the above       1.58 mW       1.57 mW
=============================== ============= =============

Each clock pin's power is its macro's internal power less the same with the
pin's activity at zero. In release 1.3 each pin toggles in exactly the
share of cycles in which its enable is high, so each of the fourteen gates
closes when its macro is idle.

=================== ====== ============= ============ ============= ============ ============
Macro               Pin    Enable duty   1.1 pin      1.1 toggles   1.3 pin      1.3 toggles
=================== ====== ============= ============ ============= ============ ============
CPU map             clk    7.5%          2.690 mW     100%          0.203 mW     7.5%
Device map          clk    6.8%          2.690 mW     100%          0.182 mW     6.8%
Banks 0 to 7, each  clk    12.5%         2.690 mW     100%          0.337 mW     12.5%
Byte counter        rclk   50.9%         2.690 mW     100%          1.369 mW     50.9%
Byte counter        wclk   50.9%         2.690 mW     100%          1.370 mW     50.9%
Packet counter      rclk   50.9%         2.690 mW     100%          1.369 mW     50.9%
Packet counter      wclk   50.9%         2.690 mW     100%          1.370 mW     50.9%
Fourteen pins                            37.660 mW                  8.559 mW
=================== ====== ============= ============ ============= ============ ============

Tight paths
===========

``make lp-tight-paths``, at SS with each layout's sign-off parasitics:

==================================== ============ ============
Path                                 Release 1.0  Release 1.3
==================================== ============ ============
Statistics add with its bypass       +51.3 ps     +49.3 ps
Bank read into the record register   +261.8 ps    +266.1 ps
Head select and release arbiter loop +87.2 ps     +67.8 ps
==================================== ============ ============

The statistics path now starts at the byte counter's read clock, 12.2 ps
after the registers' mean.

Not checked
===========

The gate cells' figures come from the kit's SS views in a timing run of the
cell alone; the macros' own clock input is typical only. Skew with OCV
keeps 1.3 ps below its limit, as release 1.0 kept 2.2 ps.

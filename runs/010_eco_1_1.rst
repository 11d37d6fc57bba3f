.. ----------------------------------------------------------------------------
.. 010_eco_1_1.rst  Release 1.1 gate patch and its sign-off
.. ----------------------------------------------------------------------------

=================================================
010 Release 1.1 gate patch and its sign-off
=================================================

Stage: ``make eco`` on the routed database of release 1.0
(``build/flow/final.odb``, the layout of runs 007 to 009), then
``signoff run signoff/verdict_engine_1_1.toml --record`` in the working tree
at commit 93fc8ee, at 8 threads. The layout script is ``flow/eco_1_1.tcl`` of
commit 00909da. Release 1.1 sends a redirect with an invalid map entry to
host receive as a PASS, counted as pass (Verdict Engine Specification,
section 15).

Gate patch
==========

The change touches three terms of the decide stage: the free FIFO's write
enable loses the miss, the host FIFO's write enable gains it, and class bit 0
gains it. The patch does not rebuild these terms. It rewrites the two decide
registers as every old load sees them, so that the release's logic gives the
new rule unchanged:

* ``decide_redirect`` becomes ``decide_redirect & entry_valid``, so a miss no
  longer reaches the free, transmit, CPU or class logic as a redirect.
* ``decide_host`` becomes ``decide_host | (decide_redirect & !entry_valid)``,
  so a miss is written to host receive and counted in the pass class.

The free enable (``decide_free | redirect & !valid``) then reads
``decide_free``, the host enable gains the miss, and class bit 0 reads
``host | redirect``. The map entry's valid bit is formed again from bit 31
of both map macros and the select register's QN, so that the patch rests on
named pins alone. The six gates are listed below.

=================================== ===================== ==============================
Instance                            Cell                  Function
=================================== ===================== ==============================
``u_eco_1_1_map_select``            INVx1 (RVT)           select from its register's QN
``u_eco_1_1_cpu_entry_valid``       AND2x2 (RVT)          select and CPU map bit 31
``u_eco_1_1_entry_valid``           AO21x1 (RVT)          entry valid bit
``u_eco_1_1_entry_invalid``         INVx1 (RVT)           its complement
``u_eco_1_1_redirect_hit_n``        OR2x2 (RVT)           new ``decide_redirect``, inverted
``u_eco_1_1_host_n``                OA21x2 (RVT)          new ``decide_host``, inverted
=================================== ===================== ==============================

The three loads of ``decide_redirect``'s QN and the repeater on
``decide_host``'s QN moved to the new nets. The scan input of
``decide_tag[1]``, which sat behind that repeater, was put back on
``decide_host``'s QN, so the chains shift the registers as before. No gate
has five signal pins, so none needs padding. The padding of the release is
applied again in the session, and its check passed on the patched layout.

Goals set before the run
========================

The goals on the ``[frozen]`` figures were committed with the patch and its
sign-off configuration (commit 00909da), before the first sign-off run:

=================== ======= =====================================================
Figure              Maximum Reason
=================== ======= =====================================================
``cells_moved``     0       No cell of the release may move.
``cells_added``     8       The edit's six gates, and two more for a hold or slew
                            buffer on each map's bit 31, should a repair need one.
``nets_rerouted``   16      The edit's twelve nets (its six new nets and the six
                            whose pins it changes, named under Sign-off below),
                            and four more: the output net of each of those two
                            buffers, since the net that a buffer splits keeps
                            its name and is counted already, and two for the
                            router, should it move a neighbour's wire to lay a
                            branch.
=================== ======= =====================================================

No exception is listed under ``except``: every item that the table keeps
(ports, pins, pin order, outline, placement and clock tree) was to stay as
it was, and the comparison found it so.

Runs
====

The first run took fill out within 4 um of each gate's start point, 1,529
fill cells, and filled the rows again. Fill does not count in the frozen
comparison, but the window was larger than the gates needed. A window of
1.5 um to each side and two rows up and down took out 257 and still held
every gate. ``u_eco_1_1_cpu_entry_valid`` started on a point with no free
site within its window and was placed 7.8 um away, beside
``u_eco_1_1_entry_valid``, with the legaliser's warning DPL-9537.

The first frozen comparison stopped before it compared anything::

    error run: yosys exited with 1: .../layout/final.v:153528: ERROR: Cannot add cell
    `\eco_1_1_cpu_entry_valid' because a signal with the same name was already created

Each gate had the name of its output net. The gates were renamed
``u_eco_1_1_*`` and the nets kept ``eco_1_1_*``.

The second run destroyed the wires of all six nets whose pins changed. The
third kept the wires of the three nets that only gained a pin (the select
register's QN and bit 31 of each map) and let the router add a branch, and
destroyed only the two QN nets and the repeater net that lost a pin. The
table gives the route segments of the release that each net kept.

================================ =========== ================== ==============
Net                              Release 1.0 All wires rerouted Gaining kept
================================ =========== ================== ==============
``_08178_`` (select QN)          31          7                  30
``_08902_`` (CPU map bit 31)     16          3                  15
``_08934_`` (device map bit 31)  15          1                  14
================================ =========== ================== ==============

The third run is the one kept. The router reported
no violation and no antenna violation after the patch, in 13 s for the whole
stage.

Timing through the patch
========================

The worst setup path through the new gates runs from the CPU map macro
through four of them into a ring entry's clock gate of the CPU FIFO, and
meets the period at SS with 168.5 ps to spare (flow timing on the kept
layout)::

   239.8  471.2 ^ u_map_lookup.u_cpu_map.u_macro/rd_out[31] (fakeram7_256x32)
    32.0  503.1 ^ u_eco_1_1_cpu_entry_valid/Y (AND2x2_ASAP7_75t_R)
    29.4  532.5 ^ u_eco_1_1_entry_valid/Y (AO21x1_ASAP7_75t_R)
    17.4  549.9 v u_eco_1_1_entry_invalid/Y (INVx1_ASAP7_75t_R)
    43.3  593.2 v u_eco_1_1_redirect_hit_n/Y (OR2x2_ASAP7_75t_R)
   ...
   856.8   data arrival time
   168.5   slack (MET)

This record first gave 166.2 ps, with an arrival of 859.2 ps. The script of
commit 00909da, run again on the release's database in a scratch folder,
wrote the same final DEF and reported 168.5 ps, as does the script of run
012. The first figures were not traced to a run, and may have come from the
second run, whose wires were all rerouted; they are replaced here. The
worst hold path through the new gates, at FF, ends on
``u_statistics.read_index[0]`` with 73.4 ps.

The moved scan input now hangs on the QN net without the repeater. In
``shift`` at FF its hold slack fell from 34.3 ps to 19.7 ps, timed by
openroad on the hand-off SPEF of each layout. The flow's worst slacks in
both modes and corners equal those of the release to 0.1 ps.

Sign-off
========

The run passed 30 checks, with antenna, levels, faults and record not
applicable, and wrote the ``verdict_engine-1_1`` rows of ``runs/signoff.csv``::

    PASS  frozen       6 of 6 items passed, 194 s
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  bench        16 of 16 items passed, 204 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS verdict_engine-1_1: 30 passed; not applicable: antenna, levels, faults, record

The equivalence check proved the patched layout's netlist equal to the
synthesised netlist of the changed RTL, and the ``rtl`` check equal to the
changed RTL. The frozen comparison with the release's final DEF found no
change of ports, pins, pin order, outline, placement or clock tree, and gave
``cells_added=6 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=12``. The goals bound them at 8, 0 and 16. The twelve nets are
the edit's own, the six new nets and the six below, each for the reason
given. The router rerouted no net beyond the edit's.

========================== ==============================================
Net                        Reason
========================== ==============================================
``_08187_``                ``decide_redirect`` QN, lost its three loads
``_08186_``                ``decide_host`` QN, lost its repeater
``net10873``               repeater net, lost the scan input
``_08178_``                select QN, gained two gates (branch)
``_08902_``                CPU map bit 31, gained a gate (branch)
``_08934_``                device map bit 31, gained a gate (branch)
========================== ==============================================

No clock net is among them, and no wire of any other net moved. The table
gives sign-off's figures against those of run 009, on release 1.0.

================================= ================= =================
Figure                            Run 009 (1.0)     Run 010 (1.1)
================================= ================= =================
Setup slack at SS, func           +54.1 ps          +54.1 ps
Hold slack at FF                  +9.6 ps           +9.3 ps
Skew (sign-off, late arrivals)    39.0 ps           39.0 ps
Mean clock arrival (sign-off)     239.0 ps          239.0 ps
IR drop, worst rail               1.18%             1.18%
Power                             76.6 mW           76.6 mW
Cell area                         6,946.7 um2       6,947.2 um2
Synthesised cells                 30,382            30,907
Verdicts per 1000 cycles          988               988
Next-tag latency                  10 cycles         10 cycles
================================= ================= =================

The worst hold path is the same in both runs, from ``scan_in[1]`` to a
valid bit of queue 25, and its data arrival is 0.4 ps earlier. Its input
delay counts from the register nearest the mean clock arrival, which moved
from a discard counter to a head register with the sub-picosecond shifts of
the leaf arrivals, so the slack moved by 0.3 ps. The synthesised count is
that of the changed RTL, which sign-off reads as the reference of the
equivalence check. The layout holds the release's cells and six more.

The project's own checks passed all ten on the patched layout with this
run's parasitics (``make eco-checks``), with the clock figures unchanged::

    clock_insertion: PASS 280.6 ps latest arrival at SS over 8151 register and 14 macro clock pins of clk, limit 350 ps
    clock_skew: PASS 77.8 ps with OCV, late u_record_store.g_bank[1].address[1]$_DFF_P_/CLK against early u_map_lookup.u_cpu_map.u_macro/clk, common-path credit 9.1 ps at clkbuf_0_clk/Y, limit 80 ps
    scan_shift: PASS 32 of 32 chains return the pattern after their recorded length and parity, 0 of 3386 bits wrong or unknown, limit 0

The views of the patched layout were written by ``make eco-views`` and
committed under ``views/release_1_1/``. The abstract LEF equals the
release's. The two SDC files differ in the names of the files that wrote
them and in the reference register of the port budgets, which is now
``u_intake.g_discards[17].count[8]``, 0.19 ps from sign-off's pick where the
release's was 0.10 ps. The timing models differ in the cell area and a few
table values.
Both correlation runs passed on them::

    model_correlation: PASS 5 models within 2.0 ps of the flat block
    sdc_correlation: PASS, 4 modes and corners compared, 0 failures

Not checked
===========

The patch was derived from the RTL change by hand and is judged by the
equivalence proof alone. No tool computed it. A picture of the patch's
corner was tried with openroad's ``save_image``, but selection is not
available without the GUI, so the new gates could not be marked and no
picture was kept.

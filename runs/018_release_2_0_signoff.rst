.. ----------------------------------------------------------------------------
.. 018_release_2_0_signoff.rst  Sign-off of the 32-entry derivative
.. ----------------------------------------------------------------------------

=========================================
018 Sign-off of the 32-entry derivative
=========================================

Stage: six variants of the derivative's clock tree stage judged at the tree
and at global route in a scratch build folder, then ``make w32-finish``,
``make w32-views`` and ``signoff run signoff/verdict_engine_w32.toml
--record`` on the chosen one in the working tree (committed as 6cc9469),
the project's checks, the floorplan check, both correlations and the tight
paths, at 8 threads.

Cause and fix
=============

Release 1.0's tree stage takes the macros' clock pins off the clock net, lets
the tree builder balance the registers, and gives each macro pin a buffer fed
from the net that drives its nearest leaf buffer. On the derivative's die the
four north banks' nearest leaves and those of the counters share two such
nets, which the tree builder had filled to the limit of 24 loads. The
derivative's tree stage (``flow/release_2_0/cts.tcl``) had to keep every
tree net within 24 loads without moving the macros off the leaves' level.

==================================== ========== ========== =========== ============ =============
Variant, figures at SS               Skew       Port regs  Macro pins  Setup at     Setup at
                                     (spread)   from mean  from mean   the tree     global route
==================================== ========== ========== =========== ============ =============
1.0's stage (run 017)                32.5 ps    13.9 ps    16.7 ps     +26.8 ps     +30.3 ps
a: nearest leaf whose net has room   56.3 ps    31.3 ps    33.9 ps     not read     not read
b: driver's copy beside the driver   37.5 ps    20.2 ps    41.5 ps     +22.5 ps     +15.2 ps
c: driver's copy among the macros    40.9 ps    17.6 ps    59.6 ps     +28.3 ps     +31.0 ps
d: leaf buffers moved to siblings    70.1 ps    15.6 ps    20.4 ps     +27.8 ps     +42.4 ps
e: net split in halves by a copy     52.0 ps    38.9 ps    44.6 ps     +21.6 ps     +44.7 ps
f: two leaf buffers merged           33.1 ps    14.6 ps    18.1 ps     +35.3 ps     +54.3 ps
==================================== ========== ========== =========== ============ =============

* a: Seven of the 14 macro clock pins were fed from leaves 37 to 82 um
  away, with long wires behind their buffers.
* b and c: A copy of the full net's driver on the same input fed the macro
  buffers. Lightly loaded, it clocked the banks 37 to 60 ps early.
* d: Leaf buffers moved to sibling nets of the same depth. The first try
  took any load of the shared input as a sibling and hung two leaf buffers
  on a clock gate's output, which changes the function; with buffers only,
  the moved leaves' flops came 55 ps early, since the tree builder balances
  sibling nets by their wires.
* e: Each half of a split net drove half the load and came early, and the
  port registers on it moved 38.9 ps from the mean.
* f: On each full net the two nearest leaf buffers whose flops fit one
  cluster of 24 are merged: the flops of one move to the other, at the same
  depth of the tree, and the first is removed. Six merges (four on one net,
  two on the other) made room for the macro buffers, and the tree stayed as
  balanced as release 1.0's stage left it.

Variant f is the derivative's tree stage.

Sign-off
========

``SIGNOFF PASS verdict_engine_w32: 30 passed``, with antenna, levels and
faults not applicable and ``record`` writing its 17 figures to
``runs/signoff.csv``. ``frozen`` found release 1.0's ports and every pin's
edge and order unchanged, ``rebuilt`` found the committed views equal to
those built, and ``goals`` read 988 verdicts per 1,000 cycles, 10 cycles of
latency, 4,153.2 um2 of macros and a ratio of 1.4015. The die area goal was
added to the configuration after this run.

================================ ============================ ============================
Figure                           Run 017, first sign-off      Run 018
================================ ============================ ============================
Setup at SS, func                +41.1 ps                     +72.2 ps
Hold at SS, func and shift       +50.5 ps                     +28.6 ps
Hold at FF, func and shift       +18.1 ps                     +4.0 ps
Setup at SS, shift               +783.6 ps                    +783.0 ps
Fanout of tree nets              28 and 26, limit 24          within 24
Placed cells                     39,987                       40,071
Cell area                        5,811.7 um2                  5,806.5 um2
Power at the workload            68.6 mW                      68.5 mW
Static IR drop                   0.99% (7.0 mV)               0.99% (7.0 mV)
Verdict                          FAIL (frozen, electrical)    SIGNOFF PASS
================================ ============================ ============================

The worst setup path is ``cpu_ready`` into a CPU FIFO entry's clock gate
enable, which spends 500 ps of its budget outside the block. The worst hold
path, +4.0 ps at FF, runs from ``scan_in[1]`` through its input buffer to
``u_statistics.bytes_last[55]``, the first flop of its chain, whose clock
arrives about 23 ps after the mean. The flow read it at +9.2 ps and its hold
repair, with a 25 ps margin, did not pad it further. It is the thinnest
margin of the block and is listed as open.

The project's checks passed (``runs/hand_off_rules_2_0.txt``), with the tree
read as below.

.. code-block:: text

   clock_insertion: PASS 286.3 ps latest arrival at SS over 7082 register and 14 macro clock pins of clk, limit 350 ps (mean 246.4 ps ...)
   clock_skew: PASS 69.8 ps with OCV, ... limit 80 ps (41.7 ps between late arrivals from 244.6 to 286.3 ps)
   port_arrival: REPORT 18.1 ps worst of 983 port registers from the mean arrival 246.4 ps, plan 30 ps (held by sign-off's clocks check)
   slvt_share: PASS 0.4% of 40071 logic cells are SLVT, limit 32% (LVT 4.4%, RVT 95.2% ...)
   scan_chains: PASS 32 chains of 91 to 229 flops, limit 400 ...

Sign-off's ``clocks`` check read the port registers within 18.2 ps of the
mean at SS (limit 50 ps). The floorplan check passed at 51.90% (54.77%
placed), the five models lay within 2.0 ps of the flat block, and the
standalone SDC files matched the constraints in both modes at SS and FF.

Tight paths
===========

``make w32-tight-paths``, at SS with each layout's sign-off parasitics:

==================================== ============ ============
Path                                 Release 1.0  Release 2.0
==================================== ============ ============
Statistics add with its bypass       +51.3 ps     +74.4 ps
Bank read into the record register   +261.8 ps    +306.0 ps
Head select and release arbiter loop +87.2 ps     +81.4 ps
==================================== ============ ============

Release 1.1 beside the derivative
=================================

Release 1.1's figures are from runs 012 and 015 (its layout is release
1.0's with six gates added).

=============================== ====================== ======================
Figure                          Release 1.1            Release 2.0 (run 018)
=============================== ====================== ======================
Synthesised cells (sign-off)    30,180 logic cells     24,759 logic cells
Placed cells                    48,898                 40,071
Cell area                       6,947.2 um2            5,806.5 um2
Macro area                      6,881.0 um2            4,153.2 um2
Die area                        24,497 um2             17,426 um2
Power, total                    76.6 mW                68.5 mW
Power, macros                   71.2 mW                63.2 mW
Power, logic and clock tree     5.4 mW                 5.3 mW
Power, leakage                  1.58 mW                1.56 mW
=============================== ====================== ======================

Power is sign-off's ``power`` check at TT at the workload's activity. The
macros dominate, and their figures rest on their Liberty views, so power is
an estimate.

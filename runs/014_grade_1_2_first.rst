.. ----------------------------------------------------------------------------
.. 014_grade_1_2_first.rst  The grade's work list and its first layouts
.. ----------------------------------------------------------------------------

=====================================================
014 The 1,100 MHz grade: work list and first layouts
=====================================================

Stage: the early sign-off of the grade's netlist, the work list from release
1.0's layout at 909 ps, three layouts of the grade from synthesis to the
final stage, and the grade's first sign-off (``make signoff-1-2`` at commit
e10701d, rebuilt unchanged at b047a3b), at 8 threads. The grade is release
1.1's RTL laid out anew at 909 ps on release 1.0's die (Verdict Engine
Specification, section 16).

Early sign-off of the netlist
=============================

Release 1.1's RTL, synthesised at 909 ps with 1.0's script and the grade's
constraints, has 30,629 cells (8,230 registers) and 11,513 um2 with the
macros, against 30,394 cells and 11,517 um2 for release 1.0 at 1,000 ps.
Synthesis estimated the clock met with 0 ps to spare. ``signoff run
signoff/verdict_engine_1100.toml --early build/grade_1_2/synth.v`` ended
``SIGNOFF PARTIAL`` with lock, exceptions, constrained and sdc passing:
19,187 timed endpoints, 11 exceptions on 340 endpoints, and the bounds of the
resets and the APB crossings at 0.909 ns. It ran after the first layout
(variant a below) had been built, not before any layout as the plan asked;
it reads only the netlist and the constraints, which that layout did not
change.

Work list
=========

``make grade-work-list`` times release 1.0's routed layout at SS with its
sign-off parasitics (run 009's layout, rebuilt byte for byte) and the grade's
constraints. Every endpoint below 0 ps at 909 ps is a 1.0 endpoint with less
than 91 ps at 1,000 ps. There are 98, by class:

===================================== ========= ============ ===============
Class                                 Endpoints Worst at 1.0 Worst at 909 ps
===================================== ========= ============ ===============
statistics bypass registers           19        +51.3        -39.7
statistics counter write data         31        +60.5        -30.5
ready inputs into the output FIFOs    27        +52.1        -38.9
scan outputs in func                  4         +65.3        -25.7
intake write stage and discard counts 10        +69.9        -21.1
APB register reads                    5         +71.7        -19.3
record store                          1         +80.6        -10.4
head select and release arbiter       1         +87.2        -3.8
===================================== ========= ============ ===============

The project's timer reads the worst 1.0 path at +51.3 ps where sign-off read
+54.1 ps (run 009), on the same parasitics. Run 015 gives each class's
figure on the grade's layout.

The statistics path of release 1.0 at 909 ps (``make
grade-statistics-paths``):

=============================== ======= ============ ============= =========================
Path                            Slack   Launch clock Capture clock Cells on the data path
=============================== ======= ============ ============= =========================
packets macro to bypass         -39.7   265.8 ps     213.5 ps      23 (19 SLVT), 1 buffer
packets macro to write data     -22.3   265.8 ps     221.5 ps      20 (16 SLVT), 2 buffers
bytes macro to bypass           -32.4   240.7 ps     211.5 ps      26 (22 SLVT)
bytes macro to write data       -30.5   240.7 ps     201.6 ps      24 (20 SLVT), 1 buffer
=============================== ======= ============ ============= =========================

The packet counter macro's read clock arrives 52.3 ps after the bypass
register's, and the increment is a chain of SLVT gates, as the plan's review
found (Design Review Findings, section 1.7, G-1).

Layouts
=======

Each layout ran from synthesis to the final stage in about three minutes.
The grade's flow is release 1.0's with its own floorplan script (the die and
the pins copied from release 1.0's floorplan DEF), its own settings (the
macro and logic power of the grid's estimate at 1,100 MHz) and its own
constraints.

=================================== ================= ================= ===================
Variant                             Setup at SS       Hold at FF        Cause of the worst
=================================== ================= ================= ===================
a: 1.0's layout constraints at 909  -6.7 ps (func)    +15.7 ps          not read
b: a, scan_en between clocks cut    -37.2 ps (func)   +18.2 ps          scan outputs
c: b, scan outputs at 500 ps        +18.2 ps (func)   +19.5 ps          ready inputs
=================================== ================= ================= ===================

Figures are the flow's own, in the functional constraints, on extracted
wires after routing.

* a: The layout constraints time ``scan_en`` against both clocks. At 909 ps
  against 10 ns the clocks' edges meet 1 ps apart (11 x 909 = 9,999), so
  ``scan_en`` from clk into pclk's clock gates showed -804.4 ps at the clock
  tree, and repair spent SLVT inverters on it. With 1,000 ps the edges meet
  0 ps apart and leave a whole period. In func, sign-off times the scan
  outputs at the dispatch figure of 500 ps, which the layout constraints
  leave at 0, so the flow never repaired them.
* b: The grade's layout constraints drop ``scan_en`` between the two clocks.
  The clock tree stage then read +23.1 ps. The functional misses were the
  scan outputs, down to -37.2 ps at ``scan_out[3]``: functional sign-off
  times them at the dispatch figure of 500 ps, which the layout constraints
  leave at 0, so the flow never repaired them.
* c: The layout constraints give the scan ports 500 ps, as functional
  sign-off does. The flow met setup and hold; its worst path is the ready
  inputs into the output FIFOs' clock gates.

First sign-off
==============

Variant c, signed off: every check passed but ``slack`` (and ``rebuilt`` and
``record``, which wait for the committed views and the recorded figures).

======================================== ===================================
Figure                                   Grade, first sign-off
======================================== ===================================
Setup at SS, func                        +18.9 ps
Hold at FF, func                         +17.8 ps
Hold at SS, shift                        -56.1 ps, 6,124 endpoints
Hold at FF, shift                        -31.6 ps, 4,209 endpoints
Clock insertion (own check)              284.6 ps, mean 245.3 ps
Skew with OCV (own check)                68.4 ps
Port registers from 238.9 ps (own check) +22.6 ps
SLVT                                     6.6%
Static IR drop                           1.29%
======================================== ===================================

Cause: in shift, ``scan_en`` has a delay on pclk too, and pclk's registers
are clocked at 129.1 ps against clk's 245.3 ps, so the delay on pclk reaches
the clk registers' scan enables early. Release 1.0's layout constraints
kept that hold check, and the flow padded ``scan_en``. Variant b dropped it
with the setup check. Fix, in run 015: drop only the setup check between
the clocks, and give the 500 ps figure to the scan outputs alone, since a
budget on ``scan_en`` makes its tree fast against the hold that shift needs.

.. ----------------------------------------------------------------------------
.. 015_grade_1_2_signoff.rst  Sign-off of the 1,100 MHz grade
.. ----------------------------------------------------------------------------

=======================================
015 Sign-off of the 1,100 MHz grade
=======================================

Stage: ``make signoff-1-2`` steps at commit 61ffaa2 in the working tree, at
8 threads: the grade's flow from the clock tree on (the layout constraints
changed), its views, ``signoff run signoff/verdict_engine_1100.toml
--record``, the project's checks, the reference arrival's bad case, the
floorplan check, both correlations, the work list and the statistics
paths. The committed views of ``views/release_1_2/`` are those of this
layout (commit b5f81ea).

Cause and fix
=============

Run 014's first sign-off missed hold in shift by 56.1 ps at SS: its layout
constraints had dropped both checks of ``scan_en`` between clk and pclk,
where only setup has no window at 909 ps. The grade's layout constraints now
drop only the setup check, and give the dispatch figure to the scan outputs
alone. The flow padded the scan paths as release 1.0's does: 8,776 hold buffers at
the clock tree stage (release 1.0: 8,695) and 651 more at global route. Of
the 9,565 hold buffers in the final layout, 8,678 drive a scan input, a scan
enable or another hold buffer (release 1.0: 8,405 of 9,129).

Before and after
================

================================ ============================ ============================
Figure                           Run 014, first sign-off      Run 015
================================ ============================ ============================
Setup at SS, func                +18.9 ps                     +22.0 ps
Hold at SS, func and shift       +43.2 ps func, -56.1 shift   +32.5 ps
Hold at FF, func and shift       +17.8 ps func, -31.6 shift   +18.0 ps
Setup at SS, shift               +677.0 ps                    +697.4 ps
Clock insertion (own check)      284.6 ps, mean 245.3 ps      285.1 ps, mean 246.9 ps
Skew with OCV (own check)        68.4 ps                      66.0 ps
Port registers from 238.9 ps     +22.6 ps                     +23.0 ps
SLVT share (own check)           6.6%                         2.8%
Placed cells                     50,643                       49,850
Cell area                        7,033.9 um2                  6,978.9 um2
Static IR drop                   1.29%                        1.29% (9.0 mV)
Verdict                          FAIL (slack)                 SIGNOFF PASS
================================ ============================ ============================

The grade's sign-off ended ``SIGNOFF PASS verdict_engine_1100: 30 passed``,
with antenna, levels and faults not applicable and ``record`` writing its
16 figures to ``runs/signoff.csv``. ``frozen`` found no change in ports, pins,
pin order and outline against release 1.0's final layout, ``rebuilt`` found
the committed views equal to those built, and ``goals`` read 989 verdicts per
1,000 cycles, 10 cycles of latency and a die of 24,497 um2. The project's 11
checks passed (``runs/hand_off_rules_1_2.txt``), the reference arrival's bad
case failed as it must (+83.0 ps against a reference 60 ps early), the
floorplan check passed at 51.91% after the scan swap, the five models lay
within 2.0 ps of the flat block, and the standalone SDC files matched the
constraints in both modes at SS and FF.

Work list after
===============

``make grade-work-list``: the same endpoints on the grade's layout, with its
sign-off parasitics, at SS by the project's timer.

===================================== ========= ============ =============== =========== =======================
Class                                 Endpoints Worst at 1.0 Worst at 909 ps Worst after Endpoints under 0 after
===================================== ========= ============ =============== =========== =======================
statistics bypass registers           19        +51.3        -39.7           +59.6       0
statistics counter write data         31        +60.5        -30.5           +48.9       0
ready inputs into the output FIFOs    27        +52.1        -38.9           +26.2       0
scan outputs in func                  4         +65.3        -25.7           +65.8       0
intake write stage and discard counts 10        +69.9        -21.1           +53.5       0
APB register reads                    5         +71.7        -19.3           +76.3       0
record store                          1         +80.6        -10.4           +62.9       0
head select and release arbiter       1         +87.2        -3.8            +59.7       0
===================================== ========= ============ =============== =========== =======================

The grade's worst path is a ready input into an output FIFO's clock gate
(``free_ready`` to ``u_free_fifo.u_head_gate``, +22.0 ps by sign-off), which
spends the 500 ps dispatch budget outside the block and so cannot gain from
the period.

Statistics paths
================

``make grade-statistics-paths`` at 909 ps:

=============================== ============ =================== ============ =================== ===============================
Path                            1.0 slack    1.0 clocks, late    1.2 slack    1.2 clocks, late    1.2 cells on the data path
                                             launch and early                 launch and early
                                             capture                          capture
=============================== ============ =================== ============ =================== ===============================
packets macro to bypass         -39.7 ps     265.8, 213.5 ps     +77.8 ps     260.9, 223.8 ps     19 (12 SLVT), no buffer
packets macro to write data     -22.3 ps     265.8, 221.5 ps     +55.8 ps     260.9, 221.5 ps     19 (17 SLVT), 1 hold buffer
bytes macro to bypass           -32.4 ps     240.7, 211.5 ps     +59.6 ps     256.4, 228.3 ps     20 (14 SLVT), no buffer
bytes macro to write data       -30.5 ps     240.7, 201.6 ps     +48.9 ps     256.4, 214.7 ps     18 (11 SLVT), no buffer
=============================== ============ =================== ============ =================== ===============================

What each planned means came to:

* Increment: synthesis at 909 ps built the packet increment as a chain of
  3- and 4-input AND gates, 15 deep to bit 57, where release 1.0 has about
  20 two-input ones. It is not a prefix tree, and it met with +77.8 ps.
* Hold delay: the worst packet bypass path carries no buffer (release 1.0:
  a 41.7 ps hold buffer after the macro). At the counter macros' write data,
  5 of the packet macro's 64 pins and 1 of the byte macro's are still
  driven by a hold buffer (release 1.0: 39 and 4), on the last segment that
  the carry path shares. The flow's hold repair placed them; they were not
  moved to the bypass branches.
* Clock: midway between early and late, as sign-off takes arrivals, the
  packet macro's read clock arrives at 241.3 ps and its bypass register at
  246.7 ps, 5.4 ps later (release 1.0: the macro 7.5 ps after the register).
  The byte macro arrives 16.3 ps before its bypass register. Late launch
  against early capture, which a path sees, the packet macro is still 37.1
  ps after (release 1.0: 52.3 ps). The tree is release 1.0's flow; this
  came from the grade's placement, not from a setting.

Power
=====

At the workload's activity at TT. Release 1.1's figures are from ``signoff
run signoff/verdict_engine_1_1.toml --only power`` on release 1.1's layout,
rebuilt from its released files in this session.

=============================== ============= =============
Figure                          Release 1.1   Release 1.2
=============================== ============= =============
Total                           76.6 mW       84.3 mW
Macros                          71.2 mW       78.2 mW
Logic and clock tree            5.4 mW        6.1 mW
Leakage                         1.58 mW       1.58 mW
SLVT share of logic cells       2.2%          2.8%
=============================== ============= =============

Time
====

The flow from the clock tree to the final stage took 98 s (tree 40 s,
global route 24 s, route 19 s, final 15 s), the views about six minutes,
sign-off 1,327 s, and the checks and correlations about twelve minutes.

.. ----------------------------------------------------------------------------
.. release_1_7.rst  Release 1.7, classification at the flush's head load
.. ----------------------------------------------------------------------------

===========================
Verdict Engine Release 1.7
===========================

1 Release
=========

Release 1.7 repairs a fault of release 1.6 that every earlier release keeps.
The check stage takes the queue's bit of ``QUEUE_ENABLE`` and its flushing
bit in the arbitrate cycle, with the valid row and the head, so it
classifies each verdict by the state of that one cycle. A late verdict for
an empty slot of the old window that the intake grants in the cycle in which
a flush loads the new head therefore counts as disabled, even when software
enables the queue during the flush, and no verdict of the old window is
stored (Verdict Engine Specification, sections 5.2, 7 and 21.2, and Verdict
Engine Interface, section 4.2). The repaired RTL is synthesised and laid out
anew by release 1.6's stages with spare groups, as a drop-in for release 1.6
on release 1.0's die and pins. Its clocks, constraints, abstract and limits
are release 1.6's, the power goal of 50 mW included. Every earlier release
keeps its files and rebuilds as released.

The release is held in the files below:

* ``eco/1_7_rtl.patch``, ``eco/1_7_model.patch`` and ``eco/1_7_bench.patch``
  are its RTL, model and testbench changes, which ``make hl-source`` applies
  to a copy of release 1.6's sources in ``build/release_1_7/src``.
  ``eco/verdict_engine_1_7.json`` is its design file, and ``make hl-synth``
  synthesises the repaired RTL. ``eco/verdict_engine_1_7_w32.json`` names
  the copy at a window depth of 32 that ``make hl-bench-w32`` runs the bench
  on.
* Release 1.6's stages and settings, its tree stage
  ``flow/release_1_6/cts.tcl`` included, build the layout in
  ``build/release_1_7/`` (``make hl-finish``), and ``make hl-views`` its
  views.
* ``signoff/verdict_engine_1_7.toml`` signs it off as the level
  ``verdict_engine_spares-1_7`` against release 1.4's locked limits, with a
  ``[frozen]`` table that keeps the ports, pins, pin order and outline of
  release 1.4's final layout, which releases 1.5 and 1.6 keep.
* ``make signoff`` builds and signs off every level, this release after
  release 1.6 in the third chain, and fails if any fails (``signoff-1-7``
  for this release alone).

2 Build and sign-off
====================

Release 1.7 is commit 058627f. Run 029 built commit cf3c615, which differs
from it only in the README, this document and the run records, from a clean
checkout with an empty build folder and ``HOME``, beside the specification's limits. ``make
signoff`` exited 0 after 6,638 s with all eight levels signed off, each
release's own checks and correlations passing, every committed view rebuilt
equal, and every final layout byte for byte as in runs 027 and 028.

Run 028 laid the repair out and signed it off in the working tree, with
``SIGNOFF PASS`` (30 checks passed, antenna, levels, faults and record not
applicable on the ``--record`` run) and the project's checks, their bad
cases, the floorplan check, both correlations, the tight paths and the spare
flops' arrivals passing. The hand-off views that differ from release 1.0's
(five timing models and two standalone SDC files) are committed under
``views/release_1_7/``. The abstract is release 1.0's, and the GDS, netlist
and SPEF are built by ``make hl-views``. The Verdict Engine Integration,
section 14, says what integration takes anew. The rule results are in
``runs/hand_off_rules_1_7.txt``, the spare map in ``runs/spare_map_1_7.txt``,
and ``runs/layout_1_7.png`` shows the routed block with every spare cell
outlined (``make hl-picture``).

For release 1.7, ``make test`` runs the lock, design and bench checks,
coverage and mutants on the repaired RTL, the patched model's tests, the
flow through placement with the floorplan check, the spare check on the
placed layout with its two bad cases, and the early sign-off of the placed
layout (``make hl-test``). ``make signoff-1-7`` also runs the project's
checks with the spare check, the reference arrival's bad case, the spare
check's bad cases, the floorplan check, both correlations, the tight paths
and the spare flops' arrivals with their bad case. ``make hl-bench-seeds``
and ``make hl-bench-w32`` run the bench's twelve runs with three seeds at
window depths of 64 and 32 and compare each trace with the patched model,
and ``make hl-bench-before`` shows the flush run failing on release 1.6's
RTL at both depths.

3 Targets
=========

The table gives each target of the release with its figure from run 028,
beside release 1.6's from run 026.

============================================== =========================== ================================ ================================ ===========================
Target                                         Limit                       Release 1.6 (run 026)            Release 1.7 (run 028)            Measured by
============================================== =========================== ================================ ================================ ===========================
Core clock, setup at SS, 5% OCV, 30 ps         1.0 GHz                     +43.8 ps slack                   +32.3 ps slack                   sign-off ``slack``
Hold at SS and FF, 8 ps                        met                         +11.6 ps FF, +38.1 ps SS         +13.4 ps FF, +35.6 ps SS         sign-off ``slack``
Scan shift, 100 MHz                            met                         +719.4 ps setup, +11.6 ps hold   +793.4 ps setup, +13.4 ps hold   sign-off ``slack``
Clock insertion delay at SS                    <= 350 ps                   289.3 ps latest, 238.9 ps mean   280.8 ps latest, 243.8 ps mean   ``make checks``
Clock skew at SS with OCV                      <= 80 ps                    72.6 ps                          74.2 ps                          ``make checks``
Port registers from 1.0's mean, 238.9 ps       <= 30 ps                    +10.6 ps                         +18.0 ps                         ``make checks``
Port registers from own mean arrival           <= 30 ps (sign-off bar)     15.3 ps                          20.7 ps                          sign-off ``clocks``
Port budgets (400 ps in, 500 ps out, APB 5 ns) as specified                met                              met                              sign-off ``sdc``, ``slack``
SLVT share                                     <= 32%                      1.1%                             1.0%                             ``make checks``
Starting utilisation                           52%, within one point       52.40% with the spares           52.35% with the spares           ``make hl-check-floorplan``
Die, pins, layers, pin order, outline          release 1.6's               no change                        no change                        sign-off ``frozen``
Reserved tracks open in the abstract LEF       0 covered                   0 of 1,241 tracks, abstract      0 of 1,241 tracks, abstract      ``make checks``, sign-off
                                                                           equal to release 1.0's           equal to release 1.0's           ``rebuilt``
Static IR drop per rail                        <= 2.5%                     0.76% (5.3 mV)                   0.76% (5.3 mV)                   sign-off ``ir``
Signal layers                                  M1 to M7, power M8 and M9   met                              met                              sign-off ``routing``
Clock tree above leaves on M6 and M7           0 shapes off                0                                0                                ``make checks``
Padding on cells with 5 or more signal pins    0 misses                    0 of 18,712 cells                0 of 18,722 cells                ``make checks``
Every fourth M6 and M7 track empty             0 shapes                    0 on 1,241 tracks                0 on 1,241 tracks                ``make checks``
Scan chains                                    <= 400 flops                32 chains, 92 to 266             32 chains, 92 to 266             ``make checks``
Spare groups in reach of every row point       20 um                       52 groups, worst 19.99 um        52 groups, worst 19.99 um        ``make checks``
Spare flops inside the registers' window at SS all                         104, 232.9 to 250.9 ps in        104, 224.3 to 252.8 ps in        ``make hl-spare-arrivals``
                                                                           225.4 to 254.9 ps                219.5 to 257.0 ps
Power at the workload                          <= 50 mW (goal)             47.66 mW                         47.70 mW                         sign-off ``goals``, ``power``
Synthesised cells, sign-off's ``synth_cells``  <= 60,000 cells             30,133                           30,031                           sign-off ``size``
Throughput                                     >= 900 verdicts per kcycle  988                              988                              ``workload`` run
Next-tag latency                               <= 12 cycles                10                               10                               ``latency`` run
DRC and LVS                                    clean                       no marker beyond a stock block's no marker beyond a stock block's sign-off ``drc``, ``lvs``
============================================== =========================== ================================ ================================ ===========================

The power of 47.70 mW is 15.70 mW by the kit's views (macros 10.12 mW, clock
tree 1.86 mW, other logic 3.72 mW, leakage 1.57 mW within them) and the
32 mW allowance for the drop analysis. The layout holds 51,719 placed cells, 1,819 more than release
1.6's, almost all of them hold buffers (10,534 against 9,176). The tight
paths are +45.7 ps (statistics add), +229.5 ps (bank read) and +65.5 ps
(head select and release arbiter). The five timing models lie within 2.0 ps
of the flat block, and the standalone SDC files match the constraints in
four modes and corners.

Coverage is 533 of 535 lines and 221 of 224 branches. The lines not covered
are the core reset's answer to an access that waits for its release slot, as
in release 1.6. Sign-off's mutants catch 29 of 30 mutants and 19 of 20
control mutants, and survivors 8 and 90 are those of release 1.6. The
bench's seed runs pass 36 runs at each depth (``make hl-bench-seeds`` and
``make hl-bench-w32``), and 33 traces at each depth match the patched model.
The traces of the ``duplicates`` run are not compared, by design.

4 Closed items
==============

The following items are closed:

* Sign-off ends ``SIGNOFF PASS`` on the repaired layout with every target of
  release 1.4 and the power goal met, and the ``[frozen]`` table keeping the
  ports, pins, pin order and outline (run 028).
* The equivalence and RTL checks prove the layout equal to the repaired RTL.
* Late verdicts for empty slots of the old window, the missing head among
  them, granted in the cycles before, at and after the head load of a flush
  during which software enables the queue, are returned once or, behind the
  new head, kept as duplicates, and none is stored. Every buffer leaves once,
  every record leaves under the tag that it was sent with, and the new
  window leaves in full. The test fails on release 1.6's RTL and passes on
  the repair at window depths of 64 and 32 (Verdict Engine Verification,
  section 14). The model and the trace check follow the rule, and the trace
  check fails on a bad trace of the fault.
* ``flush_copies`` runs at both depths.
* Each case of the repair has its test, run or stated analysis (Verdict
  Engine Design Review, section 1.13).
* ``make signoff`` from a clean checkout exited 0 with every level signed
  off, and the release run (``--release``) passed (run 029).
* Since the release, CI compares release 1.7's part with 058627f and leaves
  it out when nothing that it reads has changed.

5 Open items
============

The following items are open, and each is written down where it applies:

* 43 of the 104 spare flops sit behind a clock gate (release 1.6: 64).
* The layout needs 1,358 more hold buffers than release 1.6's for the same
  die and stages. The cause was not traced, and every hold and power target
  is met.
* Mutants 8 and 90 survive as in release 1.6.
* The weaknesses of the bench and the trace check listed in the Verdict
  Engine Verification, sections 13.5 and 14.5, stand.
* A new head less than ``WINDOW_DEPTH`` past the old one lets a copy of a
  flushed tag in the new window be taken again after the head load, as in
  every release, and software must avoid it (Verdict Engine Interface,
  section 4.2).
* Every power figure rests on the macros' typical-only views and is an
  estimate, as are the macros' timing paths.

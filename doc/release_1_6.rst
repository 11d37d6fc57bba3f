.. ----------------------------------------------------------------------------
.. release_1_6.rst  Release 1.6, repair of the APB bridge and the flush
.. ----------------------------------------------------------------------------

===========================
Verdict Engine Release 1.6
===========================

1 Release
=========

Release 1.6 repairs two faults of release 1.5 that every earlier release
keeps. After a ``presetn`` pulse the APB bridge no longer hands the answer of
the abandoned access to the next one, for a pulse of any width, one that
spans no ``pclk`` edge included, and a copy of a record that the recovery
flush has released is a duplicate, so its buffer leaves once (Verdict
Engine Interface, sections 1.3, 4.2 and 4.3, and Verdict Engine
Specification, sections 5.1, 7 and 21). The repaired RTL is synthesised and
laid out anew by release 1.4's stages with spare groups, as a drop-in for
release 1.5 on release 1.0's die and pins. Its clocks, constraints, abstract
and limits are release 1.4's, the power goal of 50 mW included. Releases 1.0
to 1.4 and 2.0 keep their files and rebuild as released.

The release is held in the files below:

* ``eco/1_6_rtl.patch``, ``eco/1_6_model.patch`` and ``eco/1_6_bench.patch``
  are its RTL, model and testbench changes, which ``make rp-source`` applies
  to a copy of release 1.5's sources in ``build/release_1_6/src``.
  ``eco/verdict_engine_1_6.json`` is its design file, and ``make rp-synth``
  synthesises the repaired RTL.
* ``flow/release_1_6/cts.tcl`` is the release's tree stage, release 1.4's
  with the spare flops held near the registers' mean arrival and off the
  bridge's access and response gates. Every other stage and setting is
  release 1.4's. ``make rp-finish`` builds the layout in
  ``build/release_1_6/``, ``make rp-views`` its views.
* ``signoff/verdict_engine_1_6.toml`` signs it off as the level
  ``verdict_engine_spares-1_6`` against release 1.4's locked limits, with a
  ``[frozen]`` table that keeps the ports, pins, pin order and outline of
  release 1.4's final layout, which release 1.5 keeps.
* ``make signoff`` builds and signs off releases 1.0, 1.1 and 1.2 in turn,
  and 2.0, 1.3, 1.4 and 1.6 in turn beside them, and fails if any fails
  (``signoff-1-6`` for this release alone).

Release 1.5's metal-only stage is not part of this release. Its scripts and
its sign-off configuration stay in the tree, outside the build and CI, and
run at release 1.5's commit 007c022 (Verdict Engine Release 1.5).

2 Build and sign-off
====================

Release 1.6 is commit eef8b4f. Run 027 built commit 1909dfa, which differs
from it only in the README, the documents and the run records, from a clean
checkout with an empty build folder and ``HOME``, beside the specification's
limits. Every level's sign-off passed, each release's own checks and
correlations passed, every committed view rebuilt equal and every final
layout came back byte for byte as in runs 025 and 026. ``make signoff``
itself exited 2, because release 1.0's sign-off was killed for lack of
memory while CI ran beside it, and ``make signoff-1-0`` on the same build
passed. The release run (``--release``) of release 1.6 passed with nothing
open.

Run 026 laid the repair out and signed it off in the working tree, with
``SIGNOFF PASS`` (30 checks passed, antenna, levels, faults and record not
applicable on the ``--record`` run) and the project's checks, their bad
cases, the floorplan check, both correlations, the tight paths and the spare
flops' arrivals passing. The hand-off views that differ from release 1.0's
(five timing models and two standalone SDC files) are committed under
``views/release_1_6/``. The abstract is release 1.0's, and the GDS, netlist
and SPEF are built by ``make rp-views``. The Verdict Engine Integration,
section 13, says what integration takes anew. The rule results are in
``runs/hand_off_rules_1_6.txt``, the spare map in ``runs/spare_map_1_6.txt``,
and ``runs/layout_1_6.png`` shows the routed block with every spare cell
outlined (``make rp-picture``).

For release 1.6, ``make test`` runs the lock, design and bench checks,
coverage and mutants on the repaired RTL, the patched model's tests, the
flow through placement with the floorplan check, the spare check on the
placed layout with its two bad cases, and the early sign-off of the placed
layout (``make rp-test``). ``make signoff-1-6`` also runs the project's
checks with the spare check, the reference arrival's bad case, the spare
check's bad cases, the floorplan check, both correlations, the tight paths
and the spare flops' arrivals with their bad case. ``make rp-bench-seeds``
runs the bench's twelve runs with three seeds and compares each trace with
the patched model.

3 Targets
=========

The table gives each target of the release with its figure from run 026,
beside release 1.5's from run 024.

============================================== =========================== ================================ ================================ ===========================
Target                                         Limit                       Release 1.5 (run 024)            Release 1.6 (run 026)            Measured by
============================================== =========================== ================================ ================================ ===========================
Core clock, setup at SS, 5% OCV, 30 ps         1.0 GHz                     +36.5 ps slack                   +43.8 ps slack                   sign-off ``slack``
Hold at SS and FF, 8 ps                        met                         +15.6 ps FF, +44.1 ps SS         +11.6 ps FF, +38.1 ps SS         sign-off ``slack``
Scan shift, 100 MHz                            met                         +740.5 ps setup, +15.6 ps hold   +719.4 ps setup, +11.6 ps hold   sign-off ``slack``
Clock insertion delay at SS                    <= 350 ps                   285.0 ps latest, 239.9 ps mean   289.3 ps latest, 238.9 ps mean   ``make checks``
Clock skew at SS with OCV                      <= 80 ps                    78.1 ps                          72.6 ps                          ``make checks``
Port registers from 1.0's mean, 238.9 ps       <= 30 ps                    +24.1 ps                         +10.6 ps                         ``make checks``
Port registers from own mean arrival           <= 30 ps (sign-off bar)     23.2 ps                          15.3 ps                          sign-off ``clocks``
Port budgets (400 ps in, 500 ps out, APB 5 ns) as specified                met                              met                              sign-off ``sdc``, ``slack``
SLVT share                                     <= 32%                      0.8%                             1.1%                             ``make checks``
Starting utilisation                           52%, within one point       52.35%, release 1.4's floorplan  52.40% with the spares           ``make rp-check-floorplan``
Die, pins, layers, pin order, outline          release 1.5's               no change                        no change                        sign-off ``frozen``
Reserved tracks open in the abstract LEF       0 covered                   0 of 1,241 tracks, abstract      0 of 1,241 tracks, abstract      ``make checks``, sign-off
                                                                           equal to release 1.0's           equal to release 1.0's           ``rebuilt``
Static IR drop per rail                        <= 2.5%                     0.76% (5.3 mV)                   0.76% (5.3 mV)                   sign-off ``ir``
Signal layers                                  M1 to M7, power M8 and M9   met                              met                              sign-off ``routing``
Clock tree above leaves on M6 and M7           0 shapes off                0                                0                                ``make checks``
Padding on cells with 5 or more signal pins    0 misses                    0 of 18,674 cells                0 of 18,712 cells                ``make checks``
Every fourth M6 and M7 track empty             0 shapes                    0 on 1,241 tracks                0 on 1,241 tracks                ``make checks``
Scan chains                                    <= 400 flops                32 chains, 91 to 266             32 chains, 92 to 266             ``make checks``
Spare groups in reach of every row point       20 um                       52 groups, worst 19.99 um        52 groups, worst 19.99 um        ``make checks``
Spare flops inside the registers' window at SS all                         --                               104, 232.9 to 250.9 ps in        ``make rp-spare-arrivals``
                                                                                                            225.4 to 254.9 ps
Power at the workload                          <= 50 mW (goal)             47.69 mW                         47.66 mW                         sign-off ``goals``, ``power``
Synthesised cells, sign-off's ``synth_cells``  <= 60,000 cells             30,759                           30,133                           sign-off ``size``
Throughput                                     >= 900 verdicts per kcycle  988                              988                              ``workload`` run
Next-tag latency                               <= 12 cycles                10                               10                               ``latency`` run
DRC and LVS                                    clean                       no marker beyond a stock block's no marker beyond a stock block's sign-off ``drc``, ``lvs``
============================================== =========================== ================================ ================================ ===========================

The power of 47.66 mW is 15.66 mW by the kit's views (macros 10.12 mW, clock
tree 1.90 mW, other logic 3.64 mW, leakage 1.57 mW within them) and the
32 mW allowance for the drop analysis. The layout holds 49,900 placed cells.
The tight paths are +43.7 ps (statistics add), +231.9 ps (bank read) and
+72.7 ps (head select and release arbiter). The five timing models lie
within 2.0 ps of the flat block, and the standalone SDC files match the
constraints in four modes and corners.

Coverage is 532 of 534 lines and 221 of 224 branches. The lines not covered
are the core reset's answer to an access that waits for its release slot.
Sign-off's mutants catch 29 of 30 mutants and 19 of 20 control mutants, and
survivors 8 and 90 are those of release 1.5. The bench's seed runs (``make
rp-bench-seeds``) pass 36 runs, and 33 traces match the patched model. The
traces of the ``duplicates`` run are not compared, by design.

4 Closed items
==============

The following items are closed:

* Sign-off ends ``SIGNOFF PASS`` on the repaired layout with every target of
  release 1.4 and the power goal met, and the ``[frozen]`` table keeping the
  ports, pins, pin order and outline (run 026).
* The equivalence and RTL checks prove the layout equal to the repaired RTL.
* A ``presetn`` pulse of one ``pclk`` cycle at every edge of a waiting map
  read, counter read, ``HEAD`` read and map write, and a pulse that spans no
  edge in every gap, each followed by a read and by a write that start as
  ``presetn`` rises and one edge later, give the next access its own answer
  at ratios of 4 to 12 ``clk`` periods. At 4 ``clk`` periods the bench fails
  an ordinary access above 8 edges and one after a pulse above 13, and the
  new cases fail on release 1.5's RTL.
* A copy of a flushed record with its own handle, sent before, during and
  after the flush, is a duplicate, and the missing head sent during the
  flush returns its buffer once. Every handle leaves buffer free once, and
  the test fails on release 1.5's RTL. The model and the trace check follow
  the repaired rule, and the trace check fails on a buffer freed twice.
* Every spare flop lies inside the registers' window at SS, and none sits
  behind a clock gate whose enable leaves out the core reset.
* Each case of the repair has its test, run or stated analysis (Verdict
  Engine Design Review, section 1.12, and Verdict Engine Verification,
  section 13).
* The release is recorded (run 027). Since the release, CI compares release
  1.6's part with eef8b4f and leaves it out when nothing that it reads has
  changed.

5 Open items
============

The following items are open, and each is written down where it applies:

* 64 of the 104 spare flops sit behind a clock gate (release 1.4: 48),
  because the free-running leaves in reach of many groups arrive late and
  the tree stage moves those flops to leaves nearer the registers' mean.
* Hold at FF is +11.6 ps, from ``scan_in[2]`` into a chain's first flop.
* Run 027's ``make signoff`` did not exit 0 on one build: release 1.0's
  sign-off was killed for lack of memory and passed when run again alone,
  and a second whole run was stopped unfinished. Run 029, the release record
  of release 1.7, rebuilt release 1.6 with every other level, and its
  ``make signoff`` exited 0.
* A late verdict for an empty slot of the old window that the intake grants
  in the cycle of a flush's head load, with the queue enabled during the
  flush, is stored and leaves under a tag of the new window. Release 1.7
  repairs it (README, fault table).
* Mutants 8 and 90 survive as in release 1.5.
* The weaknesses of the bench and the trace check listed in the Verdict
  Engine Verification, section 13, stand. The access bound for an access
  that starts two to five ``pclk`` edges after ``presetn`` rises was
  measured once and is not held by the bench.
* A new head less than ``WINDOW_DEPTH`` past the old one lets a copy of a
  flushed tag in the new window be taken again after the head load, as in
  every release, and software must avoid it (Verdict Engine Interface,
  section 4.2).
* Every power figure rests on the macros' typical-only views and is an
  estimate, as are the macros' timing paths.

.. ----------------------------------------------------------------------------
.. release_1_5.rst  Release 1.5, map ready bits in metal alone
.. ----------------------------------------------------------------------------

===========================
Verdict Engine Release 1.5
===========================

1 Release
=========

Release 1.5 adds the ``MAP_READY`` register at 0x000C to release 1.4. A
redirect whose map entry is invalid leaves on host receive as a PASS only
when the ready bit of its map is set, and is freed and counted as drop while
it is clear, so software closes the window after a core reset by setting
each map's bit once the map is loaded (Verdict Engine Interface, sections
2.4, 3.1 and 4.3). The change is made on release 1.4's routed database in
metal alone, from 37 spare cells, with no cell added, removed, moved or
resized (Verdict Engine Specification, section 20). Its clocks, die, pins,
abstract and limits are release 1.4's, the power goal of 50 mW included.
Releases 1.0 to 1.4 keep their files and rebuild as released.

The release is held in the files below:

* ``eco/1_5_rtl.patch``, ``eco/1_5_model.patch`` and ``eco/1_5_bench.patch``
  are its RTL, model and testbench changes, which ``make mr-source`` applies
  to a copy of release 1.3's sources in ``build/release_1_5/src``.
  ``eco/verdict_engine_1_5.json`` is its design file, and ``make mr-synth``
  synthesises the patched RTL, the reference for equivalence.
* ``flow/release_1_5/map_ready.tcl`` is the gate-level change, which names
  each spare cell that it takes, the function that the cell builds and each
  pin that it moves. ``flow/release_1_5/route_change.tcl`` routes the changed
  nets with every other net held, ``scripts/held_routing.py`` writes the held
  DEF, splices the routes back and compares the clock wiring, and
  ``flow/release_1_5/finish.tcl`` writes the final database. ``make
  mr-finish`` builds the layout in ``build/release_1_5/``, ``make mr-views``
  its views.
* ``scripts/check_spares.py`` checks the spare cells against the change's
  record and the final holds, ``scripts/compare_mask_layers.py`` compares the
  mask layers with release 1.4's, and ``scripts/change_paths.tcl`` and
  ``scripts/net_lengths.py`` report the changed paths and nets.
* ``signoff/verdict_engine_1_5.toml`` signs it off against release 1.4's
  locked limits, with a ``[frozen]`` table against release 1.4's final
  layout and goals of no cell added, removed, moved or resized and at most
  66 nets rerouted.
* At the release commit, ``make signoff`` builds and signs off all seven
  releases and fails if any fails (``signoff-1-5`` for this release alone),
  with release 1.5 after release 1.4.

Release 1.6 repairs two faults of this release and lays out the repaired RTL
anew (Verdict Engine Release 1.6). From release 1.6 on, the Makefile holds
only this release's sources (``make mr-source``), which release 1.6 patches.
The other targets named here, the stage's scripts and this release's CI part
run at the release commit 007c022, and their files stay in the tree.

2 Build and sign-off
====================

Release 1.5 is commit 007c022. Run 025 built that commit from a clean
checkout with an empty build folder and ``HOME``, beside the specification's
limits. ``make signoff`` exited 0 in 8,162 s with ``SIGNOFF PASS`` at all
seven levels, each release's own checks and correlations passing, every
committed view rebuilt equal, every sign-off figure equal to the README's and
the checkout left clean. The final layouts of releases 1.0 to 1.4 came back
byte for byte as in run 023, and release 1.5's as in run 024. The release run
(``--release``) of release 1.5 passed with nothing open.

Run 024 made the change and signed it off in the working tree, with
``SIGNOFF PASS`` (30 checks passed, antenna, levels and faults not
applicable) and the project's checks, their bad cases, both correlations,
the tight paths, the map read paths, the changed paths, the spare flops'
arrivals and the mask layer comparison passing. The wiring of all 1,333
clock nets is release 1.4's, and the 66 rerouted nets are exactly the
change's own. The hand-off views that differ from release 1.4's (five
timing models and two standalone SDC files) are committed under
``views/release_1_5/``. The abstract is release 1.0's, and the GDS, netlist
and SPEF are built by ``make mr-views``. The Verdict Engine Integration,
section 12, says what integration takes anew, which masks change and what a
driver written for release 1.1 sees. The rule results are in
``runs/hand_off_rules_1_5.txt``, the mask layers in
``runs/mask_layers_1_5.txt``, the changed nets in
``runs/change_nets_1_5.txt``, the spare map in ``runs/spare_map_1_5.txt``,
and ``runs/layout_1_5.png`` shows the taken spare cells and the changed
nets (``make mr-picture``).

For release 1.5, ``make test`` applies the patches and runs the lock, design
and bench checks, coverage and mutants on the patched RTL, the patched
model's tests and the early sign-off of the patched RTL's netlist (``make
mr-test``), in full on every run until the release and then whenever a file
that it reads or its commands differed from commit 007c022, until release
1.6 took the part out of CI. ``make signoff-1-5``
also runs the project's checks with the spare check on the change's record,
the reference arrival's bad case, the spare check's bad cases, the clock
wiring comparison's bad case, both correlations, the tight paths, the map
read paths, the changed paths, the spare flops' arrivals and the mask layer
comparison with its bad case.

3 Targets
=========

The table gives each target of the release with its figure from run 024,
beside release 1.4's from run 022.

============================================== =========================== ================================ ================================ ===========================
Target                                         Limit                       Release 1.4 (run 022)            Release 1.5 (run 024)            Measured by
============================================== =========================== ================================ ================================ ===========================
Core clock, setup at SS, 5% OCV, 30 ps         1.0 GHz                     +36.4 ps slack                   +36.5 ps slack                   sign-off ``slack``
Hold at SS and FF, 8 ps                        met                         +15.6 ps FF, +44.1 ps SS         +15.6 ps FF, +44.1 ps SS         sign-off ``slack``
Scan shift, 100 MHz                            met                         +740.6 ps setup, +15.6 ps hold   +740.5 ps setup, +15.6 ps hold   sign-off ``slack``
Clock insertion delay at SS                    <= 350 ps                   285.0 ps latest, 239.9 ps mean   285.0 ps latest, 239.9 ps mean   ``make checks``
Clock skew at SS with OCV                      <= 80 ps                    78.1 ps                          78.1 ps                          ``make checks``
Port registers from 1.0's mean, 238.9 ps       <= 30 ps                    +24.1 ps                         +24.1 ps                         ``make checks``
Port registers from own mean arrival           <= 30 ps (sign-off bar)     23.4 ps                          23.2 ps                          sign-off ``clocks``
Port budgets (400 ps in, 500 ps out, APB 5 ns) as specified                met                              met                              sign-off ``sdc``, ``slack``
SLVT share                                     <= 32%                      0.8%                             0.8%                             ``make checks``
Die, pins, layers, pin order, outline          release 1.4's               no change from release 1.0       no change                        sign-off ``frozen``
Placement, clock tree, base layers             release 1.4's               --                               no change                        sign-off ``frozen``
Power layers M8, V8 and M9                     release 1.4's               --                               no change                        sign-off ``frozen``,
                                                                                                                                             ``make mr-mask-layers``
Cells added, removed, moved, resized           0 (goals)                   --                               0                                sign-off ``goals``
Nets rerouted                                  <= 66 (goal)                --                               66                               sign-off ``goals``
Clock nets with other wiring                   0                           --                               0 of 1,333                       ``make mr-route``
Reserved tracks open in the abstract LEF       0 covered                   0 of 1,241 tracks, abstract      0 of 1,241 tracks, abstract      ``make checks``, sign-off
                                                                           equal to release 1.0's           equal to release 1.0's           ``rebuilt``
Static IR drop per rail                        <= 2.5%                     0.76% (5.3 mV)                   0.76% (5.3 mV)                   sign-off ``ir``
Signal layers                                  M1 to M7, power M8 and M9   met                              met                              sign-off ``routing``
Clock tree above leaves on M6 and M7           0 shapes off                0                                0                                ``make checks``
Padding on cells with 5 or more signal pins    0 misses                    0 of 18,674 cells                0 of 18,674 cells                ``make checks``
Every fourth M6 and M7 track empty             0 shapes                    0 on 1,241 tracks                0 on 1,241 tracks                ``make checks``
Scan chains                                    <= 400 flops, 1.4's         32 chains, 91 to 266             32 chains, 91 to 266, the same   ``make checks``
Spare groups in reach of every row point       20 um                       52 groups, worst 19.99 um        52 groups, worst 19.99 um        ``make checks``
Spare cells: unused to plan, taken to record   all                         --                               485 gates and 102 flops unused,  ``make checks``
                                                                                                            37 cells taken, 832 holds
Power at the workload                          <= 50 mW (goal)             47.66 mW                         47.69 mW                         sign-off ``goals``, ``power``
Synthesised cells, sign-off's ``synth_cells``  <= 60,000 cells             30,689                           30,759                           sign-off ``size``
Throughput                                     >= 900 verdicts per kcycle  988                              988                              ``workload`` run
Next-tag latency                               <= 12 cycles                10                               10                               ``latency`` run
DRC and LVS                                    clean                       no marker beyond a stock block's no marker beyond a stock block's sign-off ``drc``, ``lvs``
============================================== =========================== ================================ ================================ ===========================

4 Closed items
==============

The following items are closed:

* Sign-off ends ``SIGNOFF PASS`` on the changed layout with every target of
  release 1.4 and the power goal met, the ``[frozen]`` table keeping release
  1.4's ports, pins, pin order, outline, placement, clock tree, base layers
  and power layers, and every goal of the change met (run 024).
* The equivalence and RTL checks prove the changed netlist, the two taken
  spare flops among its registers, equal to the patched RTL.
* The clock tree is untouched: all 1,333 clock nets keep release 1.4's
  wiring, and insertion, skew and the port registers are as in release 1.4.
  The comparison fails on a clock wire moved by one unit.
* The spare check holds every unused spare cell and tie net to release
  1.4's plan and every taken one to the change's record, with the holds, and
  fails on both bad cases. Each tie cell keeps a load.
* The mask layers that differ from release 1.4's are M1 to M7 and V1 to V6;
  every layer below M1 and M8, V8 and M9 are the same, and the comparison
  fails on a cell moved by one unit.
* The map read paths into every endpoint are reported at SS on both
  releases; the free FIFO's, newly reached, has +105.3 ps.
* Each review finding, R-1 to R-4, and each case of the change has its test,
  run or stated analysis (Verdict Engine Design Review, section 1.11).
* The release is recorded. ``make signoff`` from a clean checkout of
  007c022 exited 0 with all seven levels signed off and their views, figures
  and layouts as released, and the release run passed (run 025). Since the
  release, CI compares release 1.5's part with 007c022 and leaves it out when
  nothing that it reads has changed.

5 Open items
============

The following items are open, and each is written down where it applies:

* Skew with OCV is 78.1 ps, 1.9 ps below its limit, as in release 1.4.
* A scan shift with both bits set, followed by a core reset and traffic, is
  covered by the equivalence proof and the bench's reset tests, not by a
  gate-level simulation.
* The bit-0 repeater's net of 87 um has 137.5 ps of slew at SS against the
  150 ps limit, the worst of the layout.
* The transmit and CPU FIFOs' map read paths lost 35 to 38 ps to the loads
  that the change adds on the redirect hit net, with +199.8 and +162.3 ps
  left.
* Mutants 8 and 90 survive as in release 1.4.
* The weaknesses of the trace model and the bench listed in the Verdict
  Engine Verification, section 12.7, stand.
* Every power figure rests on the macros' typical-only views and is an
  estimate, as are the macros' timing paths.
* After a ``presetn`` pulse at the third or fourth ``pclk`` edge of an APB
  access that waits for the core, or one that spans no ``pclk`` edge, the
  next access can take the abandoned access's answer, and a write started
  there is acknowledged and not performed. A copy of a record that the flush
  has released, arriving during the flush, has its buffer returned a second
  time. Release 1.6 repairs both (Verdict Engine Specification, section 21).

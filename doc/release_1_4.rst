.. ----------------------------------------------------------------------------
.. release_1_4.rst  Release 1.4, the ECO-ready base with spare cells
.. ----------------------------------------------------------------------------

===========================
Verdict Engine Release 1.4
===========================

1 Release
=========

Release 1.4 is release 1.3 laid out again with spare cells, so that a later
change of function can be made in the metal layers alone, on masks that
keep every base layer of this release (Verdict Engine Specification, section
19). Its function, netlist, constraints, clocks, die, pins and abstract are
release 1.3's, and every target of release 1.3 holds, the power goal of
50 mW included. Its testbench is release 1.1's, unchanged. Releases 1.0,
1.1, 1.2, 2.0 and 1.3 keep their files and rebuild as released.

The release is held in the files below:

* ``verdict_engine_spares.json`` is its design file, on release 1.3's
  sources, and the layout starts from release 1.3's synthesised netlist.
* ``constraints/release_1_3/`` holds its constraints, release 1.3's.
* ``flow/release_1_4/`` holds its settings, the spare stage
  (``spares.tcl``), the stage that holds the spare flops once stitched
  (``hold_spares.tcl``) and its tree stage. ``make sp-finish`` builds the
  layout in ``build/release_1_4/``, ``make sp-views`` its views.
* ``scripts/check_spares.py`` is the spare check and map writer,
  ``scripts/spare_bad_cases.py`` writes its two bad cases, and
  ``scripts/spare_arrivals.tcl`` times the spare flops' clocks.
* ``signoff/verdict_engine_spares.toml`` signs it off against its locked
  limits, with a ``[frozen]`` table that keeps release 1.0's ports, pins,
  pin order and outline.
* ``make signoff`` builds and signs off all six releases and fails if any
  fails (``signoff-1-4`` for this release alone), with release 1.4 after
  release 1.3.

2 Build and sign-off
====================

Release 1.4 is commit 376220a. Run 023 built that commit from a clean
checkout with an empty build folder and ``HOME``, beside the specification's
limits. ``make signoff`` exited 0 in 5,904 s with ``SIGNOFF PASS`` at all six
levels, each release's own checks and correlations passing, every committed
view rebuilt equal, every sign-off figure equal to the README's and the
checkout left clean. The final layouts of releases 1.0 to 1.3 came back byte
for byte as in run 021, and release 1.4's as in run 022.

Run 022 laid the release out and signed it off in the working tree on the
flow files of commit a63f2db, whose views are committed, with ``SIGNOFF
PASS`` (30 checks passed, antenna, levels and faults not applicable) and the
project's seventeen checks, the floorplan check, both correlations, the
tight paths and the spare flops' arrivals passing. The hand-off views that
differ from release 1.3's (five timing models and two standalone SDC files)
are committed under ``views/release_1_4/``. The abstract is release 1.0's,
and the GDS, netlist and SPEF are built by ``make sp-views``. The Verdict
Engine Integration, section 11, says what integration takes anew and how
the next change uses the spares. The rule results are in
``runs/hand_off_rules_1_4.txt``, the spare map in
``runs/spare_map_1_4.txt``, and ``runs/layout_1_4.png`` shows the layout with
every spare cell outlined (``make sp-picture``).

For release 1.4, ``make test`` runs its lock, design and bench checks, its
flow through placement with the floorplan check, the spare check on the
placed layout with both bad cases, and the early sign-off of its placed
layout, in full on every run until the release and, since then, whenever a file that
it reads or its commands differ from commit 376220a. ``make signoff-1-4`` also
runs the project's checks with the spare check, the reference arrival's bad
case, the spare check's bad cases, the floorplan check, both correlations,
the tight paths and the spare flops' arrival report with its bad case.

3 Targets
=========

The table gives each target of the release with its figure from run 022,
beside release 1.3's from run 020.

============================================== =========================== ================================ ================================ ===========================
Target                                         Limit                       Release 1.3 (run 020)            Release 1.4 (run 022)            Measured by
============================================== =========================== ================================ ================================ ===========================
Core clock, setup at SS, 5% OCV, 30 ps         1.0 GHz                     +49.9 ps slack                   +36.4 ps slack                   sign-off ``slack``
Hold at SS and FF, 8 ps                        met                         +11.2 ps FF, +36.6 ps SS         +15.6 ps FF, +44.1 ps SS         sign-off ``slack``
Scan shift, 100 MHz                            met                         +789.5 ps setup, +11.2 ps hold   +740.6 ps setup, +15.6 ps hold   sign-off ``slack``
Clock insertion delay at SS                    <= 350 ps                   289.6 ps latest, 249.7 ps mean   285.0 ps latest, 239.9 ps mean   ``make checks``
Clock skew at SS with OCV                      <= 80 ps                    78.7 ps                          78.1 ps                          ``make checks``
Port registers from 1.0's mean, 238.9 ps       <= 30 ps                    +20.9 ps                         +24.1 ps                         ``make checks``
Port registers from own mean arrival           <= 30 ps (sign-off bar)     25.8 ps                          23.4 ps                          sign-off ``clocks``
Spare flops inside the registers' window       all                         --                               104 of 104, 217.5 to 252.2 ps    ``make sp-spare-arrivals``
Port budgets (400 ps in, 500 ps out, APB 5 ns) as specified                met                              met                              sign-off ``sdc``, ``slack``
SLVT share                                     <= 32%                      1.6%                             0.8%                             ``make checks``
Starting utilisation                           52%, within one point       51.95% after scan swap           52.35% with the spares           floorplan check
Die, pins, layers, pin order                   release 1.0's               no change                        no change                        sign-off ``frozen``
Die area                                       24,497 to 24,498 um2 (goal) 24,497.5 um2                     24,497.5 um2                     sign-off ``goals``
Reserved tracks open in the abstract LEF       0 covered                   0 of 1,241 tracks, abstract      0 of 1,241 tracks, abstract      ``make checks``, sign-off
                                                                           equal to release 1.0's           equal to release 1.0's           ``rebuilt``
Static IR drop per rail                        <= 2.5%                     0.76% (5.3 mV)                   0.76% (5.3 mV)                   sign-off ``ir``
Signal layers                                  M1 to M7, power M8 and M9   met                              met                              sign-off ``routing``
Clock tree above leaves on M6 and M7           0 shapes off                0                                0                                ``make checks``
Padding on cells with 5 or more signal pins    0 misses                    0 of 18,470 cells                0 of 18,674 cells                ``make checks``
Every fourth M6 and M7 track empty             0 shapes                    0 on 1,241 tracks                0 on 1,241 tracks                ``make checks``
Scan chains                                    <= 400 flops                32 chains, 91 to 263             32 chains, 91 to 266             ``make checks``
Spare groups in reach of every row point       20 um                       --                               52 groups, worst 19.99 um        ``make checks``
Power at the workload                          <= 50 mW (goal)             47.54 mW (15.54 mW by the kit's  47.66 mW (15.66 mW by the kit's  sign-off ``goals``,
                                                                           views and 32 mW of allowance)    views and 32 mW of allowance)    ``power``
Synthesised cells, sign-off's ``synth_cells``  <= 60,000 cells             30,689                           30,689                           sign-off ``size``
Placed cells, sign-off's ``placed_cells``      --                          48,952                           50,325                           sign-off ``placement``
Throughput                                     >= 900 verdicts per kcycle  988                              988                              ``workload`` run
Next-tag latency                               <= 12 cycles                10                               10                               ``latency`` run
DRC and LVS                                    clean                       no marker beyond a stock block's no marker beyond a stock block's sign-off ``drc``, ``lvs``
============================================== =========================== ================================ ================================ ===========================

4 Closed items
==============

The following items are closed:

* Sign-off ends ``SIGNOFF PASS`` on the release's layout with every target
  of release 1.3, the power goal included, and release 1.0's die, pins and
  abstract kept (run 022).
* Every point of every row lies within 20 um of one of the 52 groups, each
  group complete and tied as planned, every spare cell ``FIXED``, each tie
  cell with a load, and the spare check fails on both bad cases (``make
  sp-checks``, ``make sp-spares-bad``).
* Every spare flop is in a ``clk`` chain, on ``scan_en``, with ``D`` low,
  and clocked inside the registers' window at SS (``make
  sp-spare-arrivals``).
* The equivalence and RTL checks prove the layout with the spare flops equal
  to the synthesised netlist and the RTL in functional mode, with no wrapper
  in the RTL, and the structure check needs no entry for the spares.
* The macro gates work as in release 1.3: each of the fourteen macro clock
  pins toggles in exactly its enable's share of the workload's cycles, and
  they draw 8.559 mW, as in release 1.3 (``make macro-clock-power``).
* The release is recorded. ``make signoff`` from a clean checkout of
  376220a exited 0 with all six levels signed off and their views, figures
  and layouts as released (run 023). Since the release, CI compares release
  1.4's part with 376220a and leaves it out when nothing that it reads has
  changed.
* The three tight paths meet. The statistics add has +34.0 ps, the bank read
  +295.3 ps and the head select and arbiter loop +60.4 ps against +49.3,
  +266.1 and +67.8 ps in release 1.3.

5 Open items
============

The following items are open, and each is written down where it applies:

* Skew with OCV is 78.1 ps, 1.9 ps below its limit. The cause of release
  1.3's worst pair was read in the tree (specification section 19.4), and
  two changes of the tree stage against it made the routed skew worse
  (80.3 ps and 84.9 ps), so neither was kept.
* The plan's count of about 36 groups took the rows' area alone. The
  layout's rows need 52, since the strips beside the macros and the macro
  channels are narrower than a group's reach.
* 48 of the 104 spare flops hang on leaves behind a clock gate, since no
  free-running leaf with room lay in reach of their groups. The spare map
  names each gate.
* Mutants 8 and 90 survive as in release 1.3; the macro gate test catches
  mutant 8.
* Every power figure rests on the macros' typical-only views and is an
  estimate, as are the macros' timing paths.

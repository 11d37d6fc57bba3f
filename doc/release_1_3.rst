.. ----------------------------------------------------------------------------
.. release_1_3.rst  Release 1.3, the low-power drop-in with gated macro clocks
.. ----------------------------------------------------------------------------

===========================
Verdict Engine Release 1.3
===========================

1 Release
=========

Release 1.3 is a power recovery of release 1.1 for the same chip slot. It
has release 1.1's function at 1.0 GHz on release 1.0's die and pins, with a
clock gate in front of each of the fourteen macro clock pins, enabled exactly
when that macro port acts (Verdict Engine Specification, section 18). Every
target of the specification holds as for release 1.0, and the block draws at
most 50 mW by sign-off's ``power_mw`` at the workload. Its testbench is
release 1.1's, unchanged. Releases 1.0, 1.1, 1.2 and 2.0 keep their files
and rebuild as released.

The release is held in the files below:

* ``eco/1_3_rtl.patch`` adds the gate wrapper ``macro_clock_gate`` and gates
  each macro in its wrapper on a copy of release 1.1's sources (``make
  lp-source``, in ``build/release_1_3/src/``), and
  ``verdict_engine_lp.json`` is its design file.
* ``constraints/release_1_3/`` holds release 1.0's constraints.
* ``flow/release_1_3/`` holds its settings and its tree stage, which hangs
  each gate on the register tree in place of release 1.0's macro leaf
  buffer and balances it. The floorplan is the grade's drop-in script on
  release 1.0's floorplan. ``make lp-finish`` builds the layout in
  ``build/release_1_3/``, ``make lp-views`` its views.
* ``signoff/verdict_engine_lp.toml`` signs it off against its locked
  limits, with a ``[frozen]`` table that keeps release 1.0's ports, pins,
  pin order and outline.
* ``make signoff`` builds and signs off all five releases and fails if any
  fails (``signoff-1-3`` for this release alone), with release 1.3 after the
  derivative.

2 Build and sign-off
====================

Release 1.3 is commit ca14cba. Run 021 built that commit from a clean
checkout with an empty build folder and ``HOME``, beside the specification's
limits. ``make signoff`` exited 0 in 5,313 s with ``SIGNOFF PASS`` at all
five levels, each release's own checks and correlations passing, every
committed view rebuilt equal and every sign-off figure equal to the
README's. The release runs of all five levels on that build ended ``SIGNOFF
PASS`` with the same figures. CI of commit 9a4a902, which leaves out release
1.3's part when nothing that it reads has changed, passed in 344 s from a
clean clone.

Run 020 laid the release out and signed it off in the working tree on the
layout of commit 8c08de2's flow files, whose views are committed, with
``SIGNOFF PASS`` and the project's checks, the floorplan check and both
correlations passing. The kit's strongest gates could not be placed, so the
macro gates are ``ICGx5`` in SLVT, and run 020 compares eight ways of
hanging them on the tree. The hand-off views that differ from release 1.0's
(five timing models and two standalone SDC files) are committed under
``views/release_1_3/``. The abstract is release 1.0's, and the GDS, netlist
and SPEF are built by ``make lp-views``. The Verdict Engine Integration,
section 10, says what integration takes anew. The rule results are in
``runs/hand_off_rules_1_3.txt``, and ``runs/layout_1_3.png`` shows the
layout.

For release 1.3, ``make test`` runs its lock, design and bench checks, the
model tests on its sources, the macro gate test with both bad cases, its flow
through placement with the floorplan check, and the early sign-off of its
placed layout. ``make signoff-1-3`` also runs the floorplan check, the
reference arrival's bad case, both correlations and the tight paths of
releases 1.0 and 1.3.

3 Targets
=========

The table gives each target of the release with its figure from run 020.
Sign-off's ``synth_cells`` counts every cell of the synthesised netlist.

============================================== =========================== ================================ ===========================
Target                                         Limit                       Release 1.3                      Measured by
============================================== =========================== ================================ ===========================
Core clock, setup at SS, 5% OCV, 30 ps         1.0 GHz                     +49.9 ps slack                   sign-off ``slack``
Hold at SS and FF, 8 ps                        met                         +11.2 ps FF, +36.6 ps SS         sign-off ``slack``
Scan shift, 100 MHz                            met                         +789.5 ps setup, +11.2 ps hold   sign-off ``slack``
APB clock, 100 MHz                             met                         timed in both modes              sign-off ``slack``
Clock insertion delay at SS                    <= 350 ps                   289.6 ps latest, 249.7 ps mean   ``make checks``
Clock skew at SS with OCV                      <= 80 ps                    78.7 ps                          ``make checks``
Port registers from 1.0's mean, 238.9 ps       <= 30 ps                    +20.9 ps                         ``make checks``
Port registers from own mean arrival           <= 30 ps (sign-off bar)     25.8 ps                          sign-off ``clocks``
Port budgets (400 ps in, 500 ps out, APB 5 ns) as specified                met                              sign-off ``sdc``, ``slack``
SLVT share                                     <= 32%                      1.6%                             ``make checks``
Starting utilisation                           52%, within one point       51.95% after scan swap           floorplan stage and check
Die, pins, layers, pin order                   release 1.0's               no change                        sign-off ``frozen``
Die area                                       24,497 to 24,498 um2 (goal) 24,497.5 um2                     sign-off ``goals``
Reserved tracks open in the abstract LEF       0 covered                   0 of 1,241 tracks, abstract      ``make checks``, sign-off
                                                                           equal to release 1.0's           ``rebuilt``
Static IR drop per rail                        <= 2.5%                     0.76% (5.3 mV)                   sign-off ``ir``
Signal layers                                  M1 to M7, power M8 and M9   met                              sign-off ``routing``
Clock tree above leaves on M6 and M7           0 shapes off                0                                ``make checks``
Padding on cells with 5 or more signal pins    0 misses                    0 of 18,470 cells                ``make checks``
Every fourth M6 and M7 track empty             0 shapes                    0 on 1,241 tracks                ``make checks``
Scan chains                                    <= 400 flops                32 chains, 91 to 263             ``make checks``
Power at the workload                          <= 50 mW (goal)             47.54 mW (15.54 mW by the kit's  sign-off ``goals``,
                                                                           views and 32 mW of allowance)    ``power``
Synthesised cells, sign-off's ``synth_cells``  <= 60,000 cells             30,689                           sign-off ``size``
Throughput                                     >= 900 verdicts per kcycle  988                              ``workload`` run
Next-tag latency                               <= 12 cycles                10                               ``latency`` run
DRC and LVS                                    clean                       no marker beyond a stock block's sign-off ``drc``, ``lvs``
============================================== =========================== ================================ ===========================

4 Closed items
==============

The following items are closed:

* Sign-off ends ``SIGNOFF PASS`` on the release's layout with every target
  of the specification at 1.0 GHz, the power goal met and release 1.0's die,
  pins and abstract kept (run 020).
* Each of the fourteen gates closes when its macro is idle. Every macro
  clock pin toggles in exactly its enable's share of the workload's cycles,
  and the fourteen pins draw 8.56 mW against 37.66 mW in release 1.1 (run
  020, ``make macro-clock-table``).
* The macro gate test holds every gated wrapper to release 1.1's ungated
  macro cycle by cycle and fails on both bad cases (``make lp-gate-test``).
* The gates' enables have at least +431.5 ps of setup and +58.9 ps of hold
  in both modes at SS and FF, with no exception.
* The three tight paths meet. The statistics add has +49.3 ps, the bank read
  +266.1 ps and the head select and arbiter loop +67.8 ps against
  +51.3, +261.8 and +87.2 ps in release 1.0.
* CI leaves out a released level's part when nothing that it reads differs
  from its release, and prints why (``scripts/ci_select.py``). A changed
  byte of release 1.2's settings ran its part in full. Since the release,
  release 1.3's part is compared with ca14cba too, and CI of commit 9a4a902
  passed in 344 s from a clean clone with releases 1.2 and 1.3 left out
  (run 021).
* The release is recorded. ``make signoff`` from a clean checkout of
  ca14cba exited 0 with all five levels signed off and their views and
  figures as released (run 021).

5 Open items
============

The following items are open, and each is written down where it applies:

* The macro gate is ``ICGx5``, not the plan's ``ICGx8DC``, which the
  legaliser cannot place on this grid. The gate is about 12 ps slower than
  release 1.0's leaf buffer, and skew with OCV keeps 1.3 ps below its limit.
* Mutant 8 of sign-off's draw, a counter write gate held open, survives
  sign-off's mutant runs, since it changes no output. The macro gate test
  catches it (Verdict Engine Verification, section 10.2).
* Every power figure rests on the macros' typical-only views and is an
  estimate, as are the macros' timing paths.
* Releases 1.0, 1.1 and 2.0 read files that changed after their releases
  (the derivative's model test, release 1.0's clock check fix and the
  derivative's sign-off configuration), so CI runs their parts in full.
* Run 021 compared the rebuilt releases with the earlier runs through their
  committed views and sign-off figures. The earlier runs' build folders were
  not kept, so the final layouts were not compared file by file. Run 021
  gives their checksums for later rebuilds, and run 023 found every final
  layout and synthesised netlist equal to them.

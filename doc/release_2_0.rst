.. ----------------------------------------------------------------------------
.. release_2_0.rst  Release 2.0, the derivative with a 32-entry window
.. ----------------------------------------------------------------------------

===========================
Verdict Engine Release 2.0
===========================

1 Release
=========

Release 2.0 is a smaller derivative of release 1.1 for a chip that keeps at
most 32 packets of a receive queue in flight. It is release 1.1's RTL
(``make eco-source``) with the top's ``WINDOW_DEPTH`` set to 32 and nothing
else, with eight 128x64 record banks, its own die at 52% starting
utilisation, and every target of the specification at 1.0 GHz (Verdict
Engine Specification, section 17). Its testbench is release 1.1's,
unchanged. Releases 1.0, 1.1 and 1.2 keep their files and rebuild as
released.

The derivative is held in the files below:

* ``eco/2_0_rtl.patch`` sets the depth on a copy of release 1.1's sources
  (``make w32-source``, in ``build/release_2_0/src/``), and
  ``verdict_engine_w32.json`` is its design file.
* ``constraints/release_2_0/`` holds release 1.0's constraints with the
  128x64 bank in the typical-only derate.
* ``flow/release_2_0/`` holds its settings (the macros, their power for the
  grid, the die held as a figure), its floorplan script and its tree stage.
  Every other stage is release 1.0's script. ``make w32-finish`` builds the
  layout in ``build/release_2_0/``, ``make w32-views`` its views.
* ``signoff/verdict_engine_w32.toml`` signs it off against the derivative's
  locked limits, with a ``[frozen]`` table that keeps release 1.0's ports
  and pin order, and the die area as a goal.
* ``make signoff`` builds and signs off all four releases and fails if any
  fails (``signoff-2-0`` for the derivative alone), with the derivative
  beside releases 1.0 to 1.2.

2 Build and sign-off
====================

Release 2.0 is commit 9ab3548. Run 019 built commit 67df75b from a clean
checkout with an empty build folder and ``HOME``, beside the specification's
limits. The sign-offs of all four releases ended ``SIGNOFF PASS``, and the
final layouts of releases 1.0, 1.1, 1.2 and 2.0, the derivative's netlist and
its views were byte for byte those of the working tree. ``make signoff``
still exited 2, since release 1.0's own clock check took the derivative's
newer parasitics. Commit 9ab3548 fixes that check, which then read release
1.0's figures on the same build, and changes nothing else that the build
reads. Run 021's ``make signoff``, from a clean checkout of release 1.3's
commit, exited 0 with release 1.0's check reading its own figures. CI passed
in 1,665 s beside the release build, and the release runs of all four levels
on that build ended ``SIGNOFF PASS``.

Run 018 signed the derivative off in the working tree on the layout of
commit 6cc9469, whose views are committed, with ``SIGNOFF PASS`` and the
project's checks, the floorplan check and both correlations passing. Run 017
gives the derived die and the first layout. The hand-off views (abstract
LEF, five timing models and two standalone SDC files) are committed under
``views/release_2_0/``, and the GDS, netlist and SPEF are built by ``make
w32-views``. The Verdict Engine Integration, section 9, gives the die, the
pins, the views and the window rule. The rule results are in
``runs/hand_off_rules_2_0.txt``, and ``runs/layout_2_0.png`` shows the
layout.

For the derivative, ``make test`` runs its lock, design and bench checks at a
depth of 32, the model tests on its sources, the twelve runs with seeds 1 to
6 with the model cross-check on their traces (``make w32-bench-seeds``), its
flow through placement with the floorplan check, and the early sign-off of
its placed layout. ``make signoff-2-0`` also runs the floorplan check on the
derivative and reports the three tight paths of release 1.0 and the
derivative (``make w32-tight-paths``).

3 Targets
=========

The table gives each target of the derivative with its figure and run.
Sign-off's ``synth_cells`` counts every cell of the synthesised netlist, and
its ``logic_cells`` leaves buffers and ties out.

============================================== =========================== ============================== ===========================
Target                                         Limit                       Release 2.0                    Measured by
============================================== =========================== ============================== ===========================
Core clock, setup at SS, 5% OCV, 30 ps         1.0 GHz                     +72.2 ps slack (run 018)       sign-off ``slack``
Hold at SS and FF, 8 ps                        met                         +4.0 ps FF, +28.6 ps SS (018)  sign-off ``slack``
Scan shift, 100 MHz                            met                         +783.0 ps setup, +4.0 ps hold  sign-off ``slack``
APB clock, 100 MHz                             met                         timed in both modes (018)      sign-off ``slack``
Clock insertion delay at SS                    <= 350 ps                   286.3 ps latest, 246.4 ps mean ``make checks`` (018)
Clock skew at SS with OCV                      <= 80 ps                    69.8 ps (018)                  ``make checks``
Port registers from own mean arrival           <= 30 ps                    18.1 ps (018)                  ``make checks``, sign-off
                                                                                                          ``clocks``
Port budgets (400 ps in, 500 ps out, APB 5 ns) as specified                met (018)                      sign-off ``sdc``, ``slack``
SLVT share                                     <= 32%                      0.4% (018)                     ``make checks``
Starting utilisation                           52%, within one point       51.90% after scan swap (017)   floorplan stage and check
Outline                                        1.4 : 1, 1.39 to 1.41       156.276 x 111.510 um, 1.4015   sign-off ``goals``
Die area                                       17,426 to 17,427 um2 (goal) 17,426.3 um2 (017, 018)        sign-off ``goals``
Macro area                                     4,153 to 4,154 um2          4,153.2 um2 (018)              sign-off ``goals``
Static IR drop per rail                        <= 2.5%                     0.99% (7.0 mV) (018)           sign-off ``ir``
Signal layers                                  M1 to M7, power M8 and M9   met (018)                      sign-off ``routing``
Clock tree above leaves on M6 and M7           0 shapes off                0 (018)                        ``make checks``
Padding on cells with 5 or more signal pins    0 misses                    0 of 15,293 cells (018)        ``make checks``
Every fourth M6 and M7 track empty             0 shapes                    0 on 1,045 tracks (018)        ``make checks``
Reserved tracks open in the abstract LEF       0 covered                   0 of 1,045 tracks (018)        ``make checks``
Scan chains                                    <= 400 flops                32 chains, 91 to 229 (018)     ``make checks``
Pins on 1.0's edges in 1.0's order             no change                   no change (018)                sign-off ``frozen``
Synthesised cells, sign-off's ``synth_cells``  <= 54,000 cells             25,304 (017, 018)              sign-off ``size``
Logic cells, sign-off's ``logic_cells``        <= 54,000 cells             24,759 (018)                   sign-off ``size``
Throughput                                     >= 900 verdicts per kcycle  988 (018)                      ``workload`` run
Next-tag latency                               <= 12 cycles                10 (018)                       ``latency`` run
DRC and LVS                                    clean                       no marker beyond a stock       sign-off ``drc``, ``lvs``
                                                                           block's (018)
============================================== =========================== ============================== ===========================

4 Release 1.1 beside the derivative
===================================

The table gives release 1.1 and the derivative side by side, release 1.1
from runs 012 and 015 and the derivative from run 018. Release 1.1's
``synth_cells`` is that of the netlist of its patched RTL (run 010).

============================================= =========== ===========
Figure                                        Release 1.1 Release 2.0
============================================= =========== ===========
Synthesised cells, sign-off's ``synth_cells`` 30,907      25,304
Logic cells, sign-off's ``logic_cells``       30,180      24,759
Placed cells                                  48,898      40,071
Cell area                                     6,947.2 um2 5,806.5 um2
Macro area                                    6,881.0 um2 4,153.2 um2
Die area                                      24,497 um2  17,426 um2
Sign-off's ``power_mw``                       76.6 mW     68.5 mW
Allowance for the drop analysis               32.0 mW     24.0 mW
Power by the kit's views                      44.6 mW     44.5 mW
Macros by their views                         39.2 mW     39.2 mW
Logic and clock tree                          5.4 mW      5.3 mW
Leakage                                       1.58 mW     1.56 mW
============================================= =========== ===========

5 Closed items
==============

The following items are closed:

* Sign-off ends ``SIGNOFF PASS`` on the derivative's layout with every
  target of the specification at 1.0 GHz and the locked goals met (run 018).
* The tree keeps the macros on the register leaves' level within the fanout
  limit, by merging leaf buffers where the macros' buffers join a full net
  (run 018 compares six ways).
* The three tight paths meet. The statistics add has +74.4 ps, the bank read
  +306.0 ps and the head select and arbiter loop +81.4 ps against
  +51.3, +261.8 and +87.2 ps in release 1.0.
* ``make signoff`` runs in full after the clock check's fix. From a clean
  checkout of commit ca14cba it exited 0 with every level signed off (run
  021).

6 Open items
============

The following items are open, and each is written down where it applies:

* Hold at FF is +4.0 ps, from ``scan_in[1]`` to the first flop of its chain,
  whose clock arrives about 23 ps after the mean. The flow read +9.2 ps and
  did not pad it further (run 018, Verdict Engine Integration, section 9.5).
* The macros' timing and power rest on their typical views, with a 10%
  derate for timing, so macro paths and power are estimates.
* The die area goal was added after run 018. Run 019's goals check read it
  (17,426 um2).

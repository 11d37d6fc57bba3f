.. ----------------------------------------------------------------------------
.. 023_release_1_4_clean.rst  Releases 1.0 to 1.4 from a clean checkout
.. ----------------------------------------------------------------------------

================================================
023 Releases 1.0 to 1.4 from a clean checkout
================================================

Stage: a clean clone of commit 376220a beside the specification's limits,
with an empty build folder and an empty ``HOME``, ``make signoff`` (releases
1.0, 1.1 and 1.2 in turn, releases 2.0, 1.3 and 1.4 in turn beside them) at
8 threads, then release 1.4's release run on that build, and CI
(``.ci/run``) from clean clones.

make signoff
============

``make signoff`` ran 5,904 s and exited 0, and left the checkout clean.
Every sign-off ended ``SIGNOFF PASS``, and each release's own checks and
correlations passed, with the floorplan check and the bad cases where the
release has them:

=============================== ======================= ==================================================
Release                         Sign-off                Own checks and correlations
=============================== ======================= ==================================================
1.0 (``verdict_engine``)        PASS, 30 passed         checks 10 of 10; 5 models within 2.0 ps; SDC in 4
                                                        modes and corners, 0 failures
1.1 (``verdict_engine-1_1``)    PASS, 31 passed         checks 10 of 10; models and SDC passed
1.2 (``verdict_engine_1100``)   PASS, 31 passed         checks 11 of 11; reference arrival's bad case
                                                        failed as it must; floorplan check; models and
                                                        SDC passed
2.0 (``verdict_engine_w32``)    PASS, 31 passed         checks 10 of 10; floorplan check; models and SDC
                                                        passed; tight paths reported
1.3 (``verdict_engine_lp``)     PASS, 31 passed         checks 11 of 11; reference arrival's bad case
                                                        failed as it must; floorplan check; models and
                                                        SDC passed; tight paths reported
1.4 (``verdict_engine_spares``) PASS, 31 passed         checks 17 of 17; bad cases of the reference
                                                        arrival, the spare check and the arrival report
                                                        failed as they must; floorplan check; models and
                                                        SDC passed; tight paths and spare flop arrivals
                                                        reported
=============================== ======================= ==================================================

Release 1.0's sign-off has ``frozen`` not applicable, since it has no start
layout. A release's sign-off lists 30 checks passed when it is run with
``--record``, whose ``record`` check then writes the figures and is not
applicable, and 31 when ``record`` compares them, as here. This is the
difference between run 020's 30 and run 021's 31 for release 1.3, which run
021 could not trace; run 022 shows it for release 1.4.

Release 1.4's sign-off and checks read run 022's figures:

.. code-block:: text

   SIGNOFF PASS verdict_engine_spares: 31 passed; not applicable: antenna, levels, faults
   clock_skew: PASS 78.1 ps with OCV, ... limit 80 ps
   port_reference: PASS +24.1 ps worst of 983 port registers from the reference arrival 238.9 ps, ... limit 30 ps (own mean 239.9 ps)
   spares_reach: PASS 59930 row points, the worst 19.99 um from a group's centre with half a row and a step, limit 20 um
   spare_arrivals: PASS 104 spare flops from 217.5 to 252.2 ps, registers' window 216.6 to 263.0 ps (mean 240.0 ps), 0 outside

Equal to the release
====================

Each sign-off's ``rebuilt`` check found the committed hand-off views equal to
those built from this checkout, release 1.4's five models and two SDC files
under ``views/release_1_4/`` among them, with its abstract equal to release
1.0's. Every sign-off's ``record`` check found its figures equal to
``runs/signoff.csv``, and so to the README's, and ``make power-table`` gave
the README's power table for all six levels. The final layouts of releases
1.0 to 1.3 and their synthesised netlists are byte for byte those of run
021, and release 1.4's final layout and netlist those of run 022 in the
working tree. The first 16 hex digits of their SHA-256:

=============================== ==================== ====================
Release                         ``final.def``        ``synth.v``
=============================== ==================== ====================
1.0 (``build/flow``)            bee6cc9141944230     c39a21913034e040
1.1 (``build/eco_1_1``)         6fd6afb141ed017e     60df3cc7cfff0515
1.2 (``build/grade_1_2``)       4f1351a852869895     187929b24b292c1d
2.0 (``build/release_2_0``)     f438fe91fe8065d1     be2d3d9eee923b04
1.3 (``build/release_1_3``)     c6f3ff1d9aca788a     7603eeb5580ec13f
1.4 (``build/release_1_4``)     0e0054f78707f6c9     release 1.3's
=============================== ==================== ====================

Release run
===========

``signoff run signoff/verdict_engine_spares.toml --release`` on that build
ended ``SIGNOFF PASS verdict_engine_spares: 31 passed`` (antenna, levels and
faults not applicable), with nothing open and the same figures:

.. code-block:: text

   figures: ... synth_cells=30689 die_area_um2=24497 ... cell_area_um2=7063.9 ... power_mw=47.665 period_ns=1 setup_slack_ns=0.036362 hold_slack_ns=0.015567 ...
   SIGNOFF PASS verdict_engine_spares: 31 passed; not applicable: antenna, levels, faults

The release runs of releases 1.0 to 1.3 were not repeated on this build;
their layouts are byte for byte those that run 021's release runs passed.

CI
==

CI of commit bae7694, with release 1.4's part in full beside releases 1.0,
1.1 and 2.0 and with 1.2 and 1.3 left out, passed in 360 s from a clean
clone with an empty ``HOME``. CI of commit 4ec94a4, which leaves release
1.4's part out once its manifest (written from 376220a) matches, passed in
402 s from a clean clone, with releases 1.0, 1.1 and 2.0 in full and 1.2, 1.3
and 1.4 left out:

.. code-block:: text

   ci-select: release 1.4 (sp-test): left out, its 68 files, 3 presence checks and its commands' fingerprint equal release 376220a's
   ci-select: parts in full: test-1-0 eco-test w32-test

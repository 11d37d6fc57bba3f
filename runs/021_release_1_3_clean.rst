.. ----------------------------------------------------------------------------
.. 021_release_1_3_clean.rst  Releases 1.0 to 1.3 from a clean checkout
.. ----------------------------------------------------------------------------

================================================
021 Releases 1.0 to 1.3 from a clean checkout
================================================

Stage: a clean clone of commit ca14cba beside the specification's limits,
with an empty build folder and an empty ``HOME``, ``make signoff`` (releases
1.0, 1.1 and 1.2 in turn, release 2.0 and then release 1.3 beside them) at 8
threads, then the release runs of all five levels on that build, and CI
(``.ci/run``) from a clean clone of commit 9a4a902, which differs from
ca14cba only in CI's choice of parts (release 1.3's manifest, written from
ca14cba, and no part that runs on every run).

make signoff
============

``make signoff`` ran 5,313 s and exited 0. Every sign-off ended ``SIGNOFF
PASS``, and each release's own checks and correlations passed, with the
floorplan check and the reference arrival's bad case where the release has
them:

=============================== ======================= ==================================================
Release                         Sign-off                Own checks and correlations
=============================== ======================= ==================================================
1.0 (``verdict_engine``)        PASS, 30 passed         checks 10 of 10; 5 models within 2.0 ps; SDC in 4
                                                        modes and corners, 0 failures
1.1 (``verdict_engine-1_1``)    PASS, 31 passed         checks 10 of 10; models and SDC passed; map read
                                                        paths reported for 1.0 and 1.1
1.2 (``verdict_engine_1100``)   PASS, 31 passed         checks 11 of 11; reference arrival's bad case
                                                        failed as it must; floorplan check; models and
                                                        SDC passed
2.0 (``verdict_engine_w32``)    PASS, 31 passed         checks 10 of 10; floorplan check; models and SDC
                                                        passed; tight paths reported
1.3 (``verdict_engine_lp``)     PASS, 31 passed         checks 11 of 11; reference arrival's bad case
                                                        failed as it must; floorplan check; models and
                                                        SDC passed; tight paths reported
=============================== ======================= ==================================================

Release 1.0's clock check read release 1.0's own parasitics and figures
(commit 9ab3548's fix), so the exit that run 019 saw did not come back:

.. code-block:: text

   clock_insertion: PASS 280.6 ps latest arrival at SS over 8151 register and 14 macro clock pins of clk, limit 350 ps (mean 238.9 ps ...)
   clock_skew: PASS 77.8 ps with OCV, ... limit 80 ps

Release 1.3's sign-off and checks read run 020's figures:

.. code-block:: text

   figures: ... synth_cells=30689 die_area_um2=24497 ... cell_area_um2=6931.3 ... power_mw=47.538 period_ns=1 setup_slack_ns=0.049925 hold_slack_ns=0.011191 ...
   SIGNOFF PASS verdict_engine_lp: 31 passed; not applicable: antenna, levels, faults
   clock_insertion: PASS 289.6 ps latest arrival at SS over 8151 register and 14 macro clock pins of clk, limit 350 ps (mean 249.7 ps ...)
   clock_skew: PASS 78.7 ps with OCV, ... limit 80 ps
   port_reference: PASS +20.9 ps worst of 983 port registers from the reference arrival 238.9 ps, ... limit 30 ps (own mean 249.7 ps)
   tight_paths: 1.3 statistics add and bypass: slack 49.3 ps ...
   tight_paths: 1.3 bank read into the record register: slack 266.1 ps ...
   tight_paths: 1.3 head select and release arbiter: slack 67.8 ps ...

Run 020's record gives release 1.3's sign-off as 30 passed; this run lists
31 checks that passed (``lock`` to ``record``, with antenna, levels and
faults not applicable), the same set as release 1.1's. Run 020's log was not
kept, so the difference in the count could not be traced.

Equal to the release
====================

Each sign-off's ``rebuilt`` check found the committed hand-off views equal to
those built from this checkout: release 1.0's abstract, five timing models
and two SDC files, those of releases 1.1, 1.2 and 2.0 under ``views/``, and
release 1.3's five models and two SDC files with its abstract equal to
release 1.0's. The timing models are written from each final layout with its
extracted parasitics.

Every sign-off figure of the five levels equalled its row in
``runs/signoff.csv`` within the rounding of the file, and so the README's
figures. On this build, ``make power-table`` gave the README's power table
(76.64, 76.65, 84.25, 68.51 and 47.54 mW, of which 44.64, 44.65, 49.05,
44.51 and 15.54 mW by the kit's views), and ``make macro-clock-power`` on
the sign-off folders of releases 1.1 and 1.3 with ``make macro-clock-table``
gave run 020's table: the fourteen macro clock pins draw 8.559 mW against
37.660 mW, each toggling in exactly its enable's share of cycles.

The build folders of runs 009, 012, 015, 018 and 020 were not kept, so the
final layouts were not compared with them file by file; the layouts are
held to them through the views and figures above. For later rebuilds, the
first 16 hex digits of the SHA-256 of this build's files:

=============================== ==================== ====================
Release                         ``final.def``        ``synth.v``
=============================== ==================== ====================
1.0 (``build/flow``)            bee6cc9141944230     c39a21913034e040
1.1 (``build/eco_1_1``)         6fd6afb141ed017e     60df3cc7cfff0515
1.2 (``build/grade_1_2``)       4f1351a852869895     187929b24b292c1d
2.0 (``build/release_2_0``)     f438fe91fe8065d1     be2d3d9eee923b04
1.3 (``build/release_1_3``)     c6f3ff1d9aca788a     7603eeb5580ec13f
=============================== ==================== ====================

Release runs
============

After ``make signoff`` the release bars were checked on the same build,
release 1.3, 1.0 and 2.0 side by side at 5 cores each, then releases 1.1
and 1.2 at 7 cores each:

================================================ ========================= =========
Run                                              Verdict                   Time
================================================ ========================= =========
``signoff/verdict_engine_lp.toml --release``     SIGNOFF PASS, 31 passed   1,553 s
``signoff/verdict_engine.toml --release``        SIGNOFF PASS, 30 passed   1,480 s
``signoff/verdict_engine_w32.toml --release``    SIGNOFF PASS, 31 passed   1,169 s
``signoff/verdict_engine_1_1.toml --release``    SIGNOFF PASS, 31 passed   1,109 s
``signoff/verdict_engine_1100.toml --release``   SIGNOFF PASS, 31 passed   1,105 s
================================================ ========================= =========

Each gave the figures of its sign-off in ``make signoff``.

CI
==

CI of commit 9a4a902 passed in 344 s from a clean clone with an empty
``HOME``, after ``make signoff`` had ended. The only other work on the
machine was the single-threaded macro clock power report above. It printed:

.. code-block:: text

   ci-select: release 1.0 (test-1-0): full, differs from release 6347d4b: 1 file differs: scripts/check_clock_tree.tcl; 1 file is read now but not at the release: tests/test_window_slow_head.py
   ci-select: release 1.1 (eco-test): full, differs from release 0d22e43: 1 file differs: signoff/verdict_engine_1_1.toml; 1 file is read now but not at the release: tests/test_window_slow_head.py
   ci-select: release 1.2 (grade-test): left out, its 59 files, 3 presence checks and its commands' fingerprint equal release 16a5b91's
   ci-select: release 1.3 (lp-test): left out, its 69 files, 8 presence checks and its commands' fingerprint equal release ca14cba's
   ci-select: release 2.0 (w32-test): full, differs from release 9ab3548: 2 files differ: signoff/verdict_engine_w32.limits.toml, signoff/verdict_engine_w32.toml
   ci-select: parts in full: test-1-0 eco-test w32-test

``make ci-select-bad`` in the same run stopped on each bad manifest and ran
release 1.2 in full on one changed byte of its settings. CI of commit
cc0436e, which adds this record and changes only documents, made the same
choice and passed in 376 s from a clean clone with nothing else running. Before release 1.3,
when its part ran on every run, CI of commit e6fb7ad took 697 s from a clean
clone, and CI of commit ca14cba, run beside the release build that an
earlier attempt at this record started (load about 50 on 15 cores), passed
in 1,828 s. That attempt stopped when its machine shut down and is not
counted here.

Not run
=======

The final layouts were not compared file by file with the working tree's
builds of runs 009 to 020, which were not kept (see above).

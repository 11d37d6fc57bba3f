.. ----------------------------------------------------------------------------
.. 027_release_1_6_clean.rst  Release record of release 1.6
.. ----------------------------------------------------------------------------

========================================
027 Release record of release 1.6
========================================

Stage: ``make signoff`` from a fresh clone of commit 1909dfa with an empty
build folder and an empty ``HOME``, beside the specification's limits, at
8 threads a tool, then ``make signoff-1-0`` again on that build, ``make
power-table``, ``signoff run signoff/verdict_engine_1_6.toml --release`` on
the working tree's build, and CI from fresh clones of the release commit
eef8b4f and of 1cdf4c2, which leaves release 1.6's part out. Commit 1909dfa
differs from the release commit eef8b4f only in the README, the documents
and the run records (``git diff --stat 1909dfa eef8b4f``), none of which a
build or sign-off reads.

Build
=====

``make signoff`` exited 2 after 7,320 s. Release 1.0's sign-off was killed
by the kernel's out-of-memory killer (``Out of memory: Killed process ...
(python3)``, 6.0 GB resident) while two CI runs and the release run of
release 1.6 ran beside the build, so ``signoff-1-0`` failed. Every other
level passed, with its own checks, bad cases and correlations, and left the
checkout clean. ``make signoff-1-0`` on the same build, with nothing beside
it but release 1.6's chain, exited 0 in 1,227 s:

.. code-block:: text

   SIGNOFF PASS verdict_engine: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS verdict_engine-1_1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS verdict_engine_1100: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS verdict_engine_w32: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS verdict_engine_lp: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS verdict_engine_spares: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS verdict_engine_spares-1_6: 31 passed; not applicable: antenna, levels, faults

A second ``make signoff`` on the same build, with nothing beside it, found
every stage up to date and signed off releases 1.0, 1.1, 2.0 and 1.3 again
(``SIGNOFF PASS`` with the counts above) before it was stopped at the end of
the session, with releases 1.2, 1.4 and 1.6 still to run. So ``make
signoff`` has not exited 0 on one build for this release.

Equal to the release
====================

Each sign-off's ``rebuilt`` check found the committed hand-off views equal
to those built, release 1.6's under ``views/release_1_6/`` among them, with
the abstract equal to release 1.0's, and each ``record`` check found its
figures equal to ``runs/signoff.csv``. ``make power-table`` gave the README's
power table for all seven levels. The final layouts and netlists of releases
1.0 to 1.4 are byte for byte those of run 025, and release 1.6's those of
run 026. The first 16 hex digits of their SHA-256:

=============================== ==================== ====================
Release                         ``final.def``        ``synth.v``
=============================== ==================== ====================
1.0 (``build/flow``)            bee6cc9141944230     c39a21913034e040
1.1 (``build/eco_1_1``)         6fd6afb141ed017e     60df3cc7cfff0515
1.2 (``build/grade_1_2``)       4f1351a852869895     187929b24b292c1d
2.0 (``build/release_2_0``)     f438fe91fe8065d1     be2d3d9eee923b04
1.3 (``build/release_1_3``)     c6f3ff1d9aca788a     7603eeb5580ec13f
1.4 (``build/release_1_4``)     0e0054f78707f6c9     release 1.3's
1.6 (``build/release_1_6``)     7ec9bd2dcc4fc724     9251f858db66d24f
=============================== ==================== ====================

Release 1.6's own checks came back as in run 026: skew with OCV 72.6 ps,
port registers +10.6 ps from 238.9 ps, the spare flops from 232.9 to
250.9 ps inside the registers' 225.4 to 254.9 ps, and the tight paths at
+43.7, +231.9 and +72.7 ps.

Release run
===========

``signoff run signoff/verdict_engine_1_6.toml --release`` on the working
tree's build, whose layout is byte for byte this build's, ended ``SIGNOFF
PASS verdict_engine_spares-1_6: 31 passed`` in 15 min 11 s (antenna, levels
and faults not applicable), with nothing open and ``record`` finding its 16
figures as recorded. The release runs of releases 1.0 to 1.4 and 2.0 were
not repeated; their layouts are byte for byte those that earlier release
runs passed.

CI
==

CI of commit eef8b4f, with release 1.6's part in full beside releases 1.0,
1.1, 1.4 and 2.0, and 1.2 and 1.3 left out, passed in 1,000 s from a clean
clone with an empty ``HOME``, while this build ran beside it. CI of commit
1cdf4c2, which leaves release 1.6's part out once its manifest (written from
eef8b4f) matches, passed in 590 s, also beside this build:

.. code-block:: text

   ci-select: release 1.6 (rp-test): left out, its 81 files, 8 presence checks and its commands' fingerprint equal release eef8b4f's

Releases 1.0, 1.1, 1.4 and 2.0 run in full because files that their parts
read have changed since their releases (release 1.4's: the spare check,
whose inverters now include the kit's clock inverters, and its bad-case
writer).

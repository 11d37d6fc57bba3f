.. ----------------------------------------------------------------------------
.. 029_release_1_7_clean.rst  Release record of release 1.7
.. ----------------------------------------------------------------------------

========================================
029 Release record of release 1.7
========================================

Stage: ``make signoff`` from a fresh clone of commit cf3c615 with an empty
build folder and an empty ``HOME``, beside the specification's limits, at
8 threads a tool, with nothing else running on the machine, then ``make
power-table`` on that build, ``signoff run signoff/verdict_engine_1_7.toml
--release`` on the working tree's build, and CI from fresh clones of the
release commit 058627f and of e5b2d42, which leaves release 1.7's part out.
Commit cf3c615 differs from the release commit 058627f only in the README,
the release document and the run records (``git diff --stat cf3c615
058627f``), none of which a build or sign-off reads.

Build
=====

``make signoff`` exited 0 after 6,638 s, with the three chains of sign-off
side by side once release 1.0's and release 1.4's layouts were built. Every
level ended ``SIGNOFF PASS``, and each release's own checks, bad cases and
correlations passed:

.. code-block:: text

   SIGNOFF PASS verdict_engine: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS verdict_engine_w32: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS verdict_engine_spares-1_6: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS verdict_engine-1_1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS verdict_engine_lp: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS verdict_engine_spares-1_7: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS verdict_engine_1100: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS verdict_engine_spares: 31 passed; not applicable: antenna, levels, faults

The machine's free memory fell to 6.0 GB at its lowest, with three
sign-offs running, and no process was killed. The checkout was left clean.

Equal to the release
====================

Each sign-off's ``rebuilt`` check found the committed hand-off views equal
to those built, and each ``record`` check found its figures equal to
``runs/signoff.csv``. ``make power-table`` gave the README's power table for
all eight levels. The final layouts and netlists of releases 1.0 to 1.6 are
byte for byte those of run 027, and release 1.7's those of run 028. The first
16 hex digits of their SHA-256:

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
1.7 (``build/release_1_7``)     a7f4765013e138ab     c52407a696dc66e2
=============================== ==================== ====================

Release 1.7's own checks came back as in run 028: skew with OCV 74.2 ps,
port registers +18.0 ps from 238.9 ps, and the spare flops from 224.3 to
252.8 ps inside the registers' 219.5 to 257.0 ps.

Release run and CI
==================

``signoff run signoff/verdict_engine_1_7.toml --release`` on the working
tree's build, whose layout is byte for byte this build's, ended ``SIGNOFF
PASS verdict_engine_spares-1_7: 31 passed`` in 18 min (antenna, levels and
faults not applicable), with ``record`` finding its 18 items equal.

CI of the release commit 058627f passed in 923 s from a fresh clone with an
empty ``HOME``, beside the release run. Release 1.7's part ran in full, with
the bench at a depth of 32 (36 runs, 33 traces matching the model) and the
flush run failing on release 1.6's RTL at both depths, as it must. CI of
e5b2d42, which leaves release 1.7's part out, passed in 433 s.

Not checked
===========

Release 1.5's metal-only stage is outside the build, so its layout was not
rebuilt here (it runs at commit 007c022, run 025). Release runs
(``--release``) of the earlier levels were not repeated, since their layouts
came back byte for byte.

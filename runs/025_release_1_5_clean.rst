.. ----------------------------------------------------------------------------
.. 025_release_1_5_clean.rst  Release record of release 1.5
.. ----------------------------------------------------------------------------

========================================
025 Release record of release 1.5
========================================

Stage: ``make signoff`` from a fresh clone of commit 007c022 with an empty
build folder and an empty ``HOME``, beside the specification's limits, at
8 threads a tool, then ``signoff run signoff/verdict_engine_1_5.toml
--release`` on that build, ``make power-table``, and CI from fresh clones of
007c022 and of the commit that leaves release 1.5's part out.

Build
=====

``make signoff`` exited 0 in 8,162 s with ``SIGNOFF PASS`` at all seven
levels, each release's own checks, bad cases and correlations passing, and
left the checkout clean:

.. code-block:: text

   SIGNOFF PASS verdict_engine: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS verdict_engine-1_1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS verdict_engine_1100: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS verdict_engine_w32: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS verdict_engine_lp: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS verdict_engine_spares: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS verdict_engine_spares-1_5: 31 passed; not applicable: antenna, levels, faults

Release 1.5 was built after release 1.4, from release 1.4's rebuilt
database. Its stages wrote the same change as run 024, and the splice found
the clock wiring as released:

.. code-block:: text

   wiring: PASS 1333 clock nets, 0 with other wiring; 66 nets added, removed or rerouted in all
   spares_change: PASS 37 spare cells taken by the change, 121 pins as its record says, 7 pins of other cells moved
   mask_layers: PASS 46 layers compared, 13 mask layers differ (M1, M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5, V6); every layer below M1 and M8, V8, M9 kept

Equal to the release
====================

Each sign-off's ``rebuilt`` check found the committed hand-off views equal
to those built, release 1.5's under ``views/release_1_5/`` among them, with
the abstract equal to release 1.0's, and each ``record`` check found its
figures equal to ``runs/signoff.csv``, and so to the README's. ``make
power-table`` gave the README's power table for all seven levels. The final
layouts and netlists are byte for byte those of runs 023 and 024. The first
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
1.5 (``build/release_1_5``)     3a19a105c2b2bf65     a6b75e7e2a464350
=============================== ==================== ====================

The changed paths, the map read paths, the tight paths and the spare flops'
arrivals came back as in run 024: +33.3 ps at SS through the change, +28.2 ps
at FF, +105.3 ps on the free FIFO's map read path, and the spare flops from
217.5 to 252.3 ps inside the registers' 216.6 to 263.0 ps.

Release run
===========

``signoff run signoff/verdict_engine_1_5.toml --release`` on that build
ended ``SIGNOFF PASS verdict_engine_spares-1_5: 31 passed`` in 14 min 37 s
(antenna, levels and faults not applicable), with nothing open, ``record``
finding its 16 figures as recorded and the same figures as run 024:

.. code-block:: text

   figures: ... synth_cells=30759 die_area_um2=24497 ... cell_area_um2=7063.9 ... power_mw=47.693 period_ns=1 setup_slack_ns=0.036481 hold_slack_ns=0.015566 ...
   SIGNOFF PASS verdict_engine_spares-1_5: 31 passed; not applicable: antenna, levels, faults

The release runs of releases 1.0 to 1.4 were not repeated on this build;
their layouts are byte for byte those that the release runs of runs 021 and
023 passed.

CI
==

CI of commit 007c022, with release 1.5's part in full beside releases 1.0,
1.1, 1.4 and 2.0, and 1.2 and 1.3 left out, passed in 556 s from a clean
clone with an empty ``HOME``, while this build ran beside it on the same
machine. CI of commit 69f012e, which leaves release 1.5's part
out once its manifest (written from 007c022) matches, passed in 359 s from a
clean clone, with releases 1.0, 1.1, 1.4 and 2.0 in full and 1.2, 1.3 and
1.5 left out:

.. code-block:: text

   ci-select: release 1.5 (mr-test): left out, its 57 files, 8 presence checks and its commands' fingerprint equal release 007c022's
   ci-select: parts in full: test-1-0 eco-test sp-test w32-test

Releases 1.0, 1.1, 2.0 and 1.4 run in full because files that their parts
read have changed since their releases (release 1.4's: the spare check and
its bad-case writer, which gained the change's record and holds).

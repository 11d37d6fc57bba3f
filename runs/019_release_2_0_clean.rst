.. ----------------------------------------------------------------------------
.. 019_release_2_0_clean.rst  Releases 1.0 to 2.0 from a clean checkout
.. ----------------------------------------------------------------------------

================================================
019 Releases 1.0 to 2.0 from a clean checkout
================================================

Stage: a clean clone of commit 67df75b beside the specification's limits,
with an empty build folder and an empty ``HOME``, ``make signoff`` (releases
1.0, 1.1 and 1.2 in turn, release 2.0 beside them), at 8 threads, and CI
(``.ci/run``) from a clean clone of commit 065d87a, which differs only in
documents, run beside it.

make signoff
============

``make signoff`` ran 8,478 s and exited 2. Every sign-off ended ``SIGNOFF
PASS``:

================================= ======================= ========================
Release                           Sign-off                Final layout
================================= ======================= ========================
1.0 (``verdict_engine``)          PASS, 30 passed         equal to the working
                                                          tree's (run 009's)
1.1 (``verdict_engine-1_1``)      PASS, 31 passed         equal to the working
                                                          tree's
1.2 (``verdict_engine_1100``)     PASS, 31 passed         equal to the working
                                                          tree's (run 015's)
2.0 (``verdict_engine_w32``)      PASS, 31 passed         equal to the working
                                                          tree's (run 018's)
================================= ======================= ========================

The derivative's synthesised netlist and its eight committed views were byte
for byte those of run 018, and its figures were run 018's: setup +72.2 ps,
hold +4.0 ps at FF, 988 verdicts per 1,000 cycles, 10 cycles of latency,
68.5 mW. Its goals check now read the die goal too (17,426 um2). The
project's checks, the floorplan check, both correlations and the tight
paths passed on the derivative, and the checks, correlations, work list,
statistics paths and map read paths of releases 1.1 and 1.2 passed as in
runs 012 and 015.

The exit came from release 1.0's own clock check, which failed with
``cannot check: 155263 loaded nets have no parasitics``. Cause: with no
folder named, the check took the newest slow-corner parasitics of every
sign-off folder, and the derivative, signed off beside release 1.0, had
written newer ones. Every other layout names its own folder. Fix, in commit
9ab3548: release 1.0's layout reads ``build/signoff/verdict_engine`` alone.
Run in the same clean build with the fix, the check read release 1.0's
figures again:

.. code-block:: text

   clock_insertion: PASS 280.6 ps latest arrival at SS over 8151 register and 14 macro clock pins of clk, limit 350 ps (mean 238.9 ps ...)
   clock_skew: PASS 77.8 ps with OCV, ... limit 80 ps
   port_arrival: REPORT 21.2 ps worst of 983 port registers from the mean arrival 238.9 ps, plan 30 ps (held by sign-off's clocks check)

The failed target stopped release 1.0's part before its model and SDC
correlations, which were then run on the same build (``make
model-correlation sdc-correlation``) and passed: the five models within 2.0
ps of the flat block, and the standalone SDC in 4 modes and corners with no
failure.

Release runs
============

After ``make signoff`` the release bars were checked on the same build, two
levels at a time:

================================================ ========================= =========
Run                                              Verdict                   Time
================================================ ========================= =========
``signoff/verdict_engine.toml --release``        SIGNOFF PASS, 30 passed   1,924 s
``signoff/verdict_engine_w32.toml --release``    SIGNOFF PASS, 31 passed   1,748 s
``signoff/verdict_engine_1_1.toml --release``    SIGNOFF PASS, 31 passed   2,044 s
``signoff/verdict_engine_1100.toml --release``   SIGNOFF PASS, 31 passed   2,194 s
================================================ ========================= =========

CI
==

CI passed in 1,665 s, within the 30-minute bound, with release 1.0 and the
grade, release 1.1 and the derivative side by side, while the release build
ran sign-off beside it on the same machine. No run of CI alone was timed.

Not run
=======

A full ``make signoff`` at commit 9ab3548 was not run again; the fix changes
only the clock check's choice of parasitics for release 1.0.

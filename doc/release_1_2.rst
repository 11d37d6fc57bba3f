.. ----------------------------------------------------------------------------
.. release_1_2.rst  Release 1.2, the 1,100 MHz grade
.. ----------------------------------------------------------------------------

===========================
Verdict Engine Release 1.2
===========================

1 Release
=========

Release 1.2 is the 1,100 MHz speed grade of release 1.1. It has the same
function and ports, laid out anew at a core period of 909 ps as a drop-in for
release 1.1 on release 1.0's die (Verdict Engine Specification, section 16).
Its source is release 1.1's RTL (``make eco-source``), unchanged, and its
testbench is release 1.1's. Releases 1.0 and 1.1 keep their files and
rebuild as released.

The grade is held in the files below:

* ``constraints/release_1_2/`` holds the grade's constraints. ``clk`` is at
  909 ps, and so are the bounds of the resets and the APB crossings, each
  with its reason.
* ``flow/grade_1_2/`` holds the grade's settings and its floorplan script,
  which copies release 1.0's die and pins from its floorplan DEF. Every other
  stage is release 1.0's script. ``make grade-finish`` builds the layout in
  ``build/grade_1_2/``, ``make grade-views`` its views.
* ``signoff/verdict_engine_1100.toml`` signs it off against the grade's
  locked limits, with a ``[frozen]`` table that keeps release 1.0's ports,
  pins, pin order and outline. ``verdict_engine_1_2.json`` is its design
  file, release 1.1's with the clock at 0.909 ns and the grade's
  constraints.
* ``make signoff`` builds and signs off releases 1.0, 1.1 and 1.2 and fails
  if any fails (``signoff-1-2`` for the grade alone).

2 Build and sign-off
====================

Release 1.2 is commit 16a5b91. Run 016 built it from a clean checkout with
an empty build folder and ``HOME``, beside the specification's limits.
``make signoff`` (releases 1.0, 1.1 and 1.2) and the three release runs
ended ``SIGNOFF PASS`` with nothing pending, and the grade's layout, netlist
and views were byte for byte those of run 015. CI passed in 1,087 s, beside
the release run. Later commits change only documents and run records.

Run 015 signed the grade off in the working tree on the layout of commit
61ffaa2, with ``SIGNOFF PASS`` and all eleven own checks, the floorplan check
and both correlations passing. Run 014 gives the work list and the first
layouts. The grade's hand-off views (five timing models and two standalone
SDC files) are committed under ``views/release_1_2/``. Its abstract is
release 1.0's, which ``make grade-views`` writes again byte for byte, and the
GDS, netlist and SPEF are built by ``make grade-views``. The Verdict Engine
Integration, section 8, says what integration takes anew. The rule results
of the layout are in ``runs/hand_off_rules_1_2.txt``, and
``runs/layout_1_2.png`` shows it. The README's table of targets gives the
grade's figures from run 015.

For the grade, ``make test`` runs its lock, design and bench checks, its flow
through placement with the floorplan check on the fixed die, and the early
sign-off of its placed layout at 909 ps. ``make signoff-1-2`` also reports
the grade's work list against release 1.0's layout at 909 ps and the counter
macros' read-modify-write paths of both layouts, checks the reference
arrival's bad case and runs the floorplan check on the grade.

3 Closed items
==============

The following items are closed:

* Every timing target is met at 909 ps. Setup is +22.0 ps at SS, and hold
  +18.0 ps at FF and +32.5 ps at SS, in both modes. Every endpoint of the
  work list (98 endpoints of release 1.0 under 91 ps) is met, the statistics
  path from -39.7 ps to +77.8 ps.
* The grade is a drop-in, with no change to ports, pins, pin order or
  outline against release 1.0's layout, the die of 24,497 um2 and the
  abstract equal to 1.0's. The floorplan starts at 51.91% against release
  1.0's 51.93%.
* The tree has 285.1 ps of insertion and 66.0 ps of skew with OCV, and every
  port register lies within +23.0 ps of release 1.0's mean arrival of
  238.9 ps.
* Power is measured at the workload's activity. Sign-off's ``power_mw`` is
  84.3 mW against release 1.1's 76.6 mW, with an allowance of 35.2 mW
  against 32 mW. By the kit's views the grade draws 49.1 mW
  against 44.6 mW, its macros 43.0 mW against 39.2 mW. The SLVT share is
  2.8%, and the IR drop 1.29%.

4 Open items
============

The following items are open, and each is written down where it applies:

* Of the plan's three means for the statistics path (Verdict Engine
  Specification, section 16.4), synthesis at 909 ps built the increment as a
  shorter chain of 3- and 4-input AND gates, not a prefix tree. 5 of the
  packet macro's 64 write data pins and 1 of the byte macro's are still
  driven by a hold buffer (39 and 4 in release 1.0). The tree, release 1.0's
  flow, clocks the packet macro 5.4 ps before its bypass register by chance
  of placement, not by a setting. The path met with +77.8 ps (run 015).
* The open items of releases 1.0 and 1.1 (Verdict Engine Release 1.0,
  section 4, and Verdict Engine Release 1.1, section 4) stand for 1.2 too.
  The macros' timing rests on their typical views with a 10% derate, so the
  macro paths' figures are estimates.
* The grade's worst path is a ready input into an output FIFO's clock gate
  (+22.0 ps), which spends its 500 ps dispatch budget outside the block.
* CI took 1,087 s beside the release run, within the 20-minute bound with
  about two minutes to spare (run 016).
* The early sign-off of the grade's netlist ran after its first layout had
  been built, not before (run 014).

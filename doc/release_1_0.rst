.. ----------------------------------------------------------------------------
.. release_1_0.rst  Release 1.0, the routed block and its hand-off views
.. ----------------------------------------------------------------------------

===========================
Verdict Engine Release 1.0
===========================

1 Release
=========

Release 1.0 is the routed block ``verdict_engine`` with its hand-off views.
These are the GDS, the abstract LEF, five timing models (functional at SS, TT
and FF, scan shift at SS and FF), a standalone SDC for each mode, the
netlist, the SPEF and the rule results. The Verdict Engine Integration
describes each view and the block's requirements on the top. The abstract,
the models and the SDC files are committed under ``views/``, and sign-off's
rebuilt check compares them with the views that each run builds. The rule
results of the hand-off layout are in ``runs/hand_off_rules.txt``.

The RTL is frozen at commit a601054. The outline is a die of
185.166 x 132.300 um (24,497 um2) and a core of 183.006 x 130.140 um. The
block has 30,382 cells after synthesis (sign-off's ``synth_cells``) and
48,892 placed (sign-off's ``placed_cells``), at ``WINDOW_DEPTH`` 64, the
largest depth that the specification allows, against a planned size of
about 30,000 synthesised cells and a limit of 60,000. The README's table of
targets gives the release's figures from run 009.

2 Build and sign-off
====================

Release 1.0 is commit 6347d4b. Run 009 built it from a clean checkout with
an empty build folder and ``HOME``. ``make signoff`` and the sign-off with
``--release`` both ended ``SIGNOFF PASS``, with the rebuilt check comparing
the committed views, the three goals met and nothing pending. Release 1.1
left its frozen files as they were, and run 013 rebuilt release 1.0 from the
1.1 commit with the same sign-off result and the committed views equal.

``make signoff-1-0`` builds and signs off the release alone. ``make
release-views`` copies the built views into ``views/``, and ``make
rule-results`` writes the rule results after the checks.

3 Closed items
==============

The following items are closed:

* Sign-off ends ``SIGNOFF PASS`` on the routed block, with the three goals
  (throughput, latency and die area) met and nothing pending, in run 009.
* The project's ten own checks pass in run 009, among them the clock check
  with skew taken with OCV and common-path credit, on sign-off's own
  parasitics, and the check of the abstract LEF.
* The timing models agree with the flat routed block within 0.7 ps in every
  port group, and the standalone SDC times like the project's constraints
  within 0.56 ps over every compared slack, with equal endpoint counts (run
  009, ``make model-correlation`` and ``make sdc-correlation``).

4 Open items
============

The following items are open, and each is written down where it applies:

* Timing through the twelve SRAM macros rests on their typical-only Liberty
  views with a 10% derate, and is an estimate.
* The skew with OCV, 77.8 ps, lies 2.2 ps inside its 80 ps limit. The worst
  pair is a record-bank register against the CPU map macro's clock pin.
* The models carry no bound for ``rst_n`` and ``presetn``, and the top keeps
  its own bound of one core period on them.
* A single path from or to an APB port can differ by up to 1.85 ps between
  the standalone SDC and the project's constraints, since no ``pclk``
  register lies nearer the mean arrival at both corners.
* A top-level route across the reserved tracks was tried only with the
  detailed router and hand-written guides (run 009).
* The APB slave takes one extra wait state, and flush steps rank above
  queue releases (Verdict Engine Interface and Verdict Engine
  Specification).

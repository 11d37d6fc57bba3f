.. ----------------------------------------------------------------------------
.. release_1_1.rst  Release 1.1, the changed dispatch rule as an ECO on 1.0
.. ----------------------------------------------------------------------------

===========================
Verdict Engine Release 1.1
===========================

1 Release
=========

Release 1.1 changes one dispatch rule. A redirect whose map entry is invalid
leaves on host receive as a PASS (code 2, target 0, redirect flag clear) and
is counted as pass, where release 1.0 freed it as a drop. Every other rule is
unchanged (Verdict Engine Specification, section 15). It is an ECO on the
routed database of release 1.0, whose RTL, testbench, design file and
constraints stay frozen.

The change is held in the files below:

* ``eco/`` holds the change as patches to the RTL, the testbench and the
  reference model, which ``make eco-source`` applies to a copy, and the
  design file of 1.1 that names the copy.
* ``flow/eco_1_1.tcl`` adds six gates to the release's final database,
  places them with every other cell locked, reroutes the three nets that lost
  a pin and branches the three that gained one (``make eco``).
* ``signoff/verdict_engine_1_1.toml`` signs it off against the same locked
  limits, with a ``[frozen]`` table against the release's layout and goals
  that no cell moves, at most 8 cells are added and at most 16 nets are
  rerouted. Sign-off measured 0 cells moved (``cells_moved``), 6 cells added
  (``cells_added``) and 12 nets rerouted (``nets_rerouted``).

2 Build and sign-off
====================

Release 1.1 is commit 0d22e43. Run 013 built it from a clean checkout with
an empty build folder and ``HOME``, beside the specification's limits, and
``make signoff`` and both release runs ended ``SIGNOFF PASS`` with nothing
pending. Later commits change only documents, run records and a comment in
release 1.1's sign-off configuration.

Release 1.1 was first built as commit 4e21683 (run 011). Its release commit
adds a directed test for each case of the change that the design review had
found sound (Design Review Findings, section 1.6, items E-5 to E-12), a
timing read of the gate patch that stops it before it writes, and a report
of the map valid bit's paths into the output FIFOs at SS on both releases.
It keeps only the views that differ from release 1.0's. The layout and the
views that differ are those of run 011. Run 012 signed it off in the working
tree, and run 010 records how the patch was made and judged.

``make signoff-1-1`` builds and signs off the release alone. ``make
eco-release-views`` copies the built views into ``views/release_1_1/`` only
where they differ from release 1.0's, and ``make eco-rule-results`` writes
the rule results after the checks. ``make map-read-paths``, which ``make
signoff`` runs last, reports the map valid bit's paths at SS on releases 1.0
and 1.1, and ``make eco-picture`` draws the patch's corner.

The hand-off views (five timing models and two standalone SDC files) are
committed under ``views/release_1_1/``, the abstract is release 1.0's, and
the GDS, netlist and SPEF are built by ``make eco-views``. The Verdict Engine
Integration, section 7.2, says which views integration must take anew. The
rule results of the layout are in ``runs/hand_off_rules_1_1.txt``, and
``runs/patch_1_1.png`` shows the six new gates. The README's table of
targets gives the release's figures from run 012.

3 Closed items
==============

The following items are closed:

* Sign-off ends ``SIGNOFF PASS`` on the patched layout with the goals of
  both the specification and the change met. These are equivalence with the
  changed RTL, the frozen comparison with no cell moved and no clock net
  rerouted, and the twelve runs of the changed testbench, among them
  ``map_race``.
* The project's ten own checks and both correlation runs pass on the
  patched layout.
* Each case of the change's review has a test or run. The cases are host
  receive filled with misses on each map, misses and PASS verdicts of one
  queue back to back, map writes stepped across the lookups of one queue's
  tags, and the map valid bit's paths at SS (+255.0 ps into the host FIFO,
  +174.1 ps at worst, run 012).

4 Open items
============

The following items are open, and each is written down where it applies:

* The open items of release 1.0 (Verdict Engine Release 1.0, section 4)
  stand for 1.1 too.
* After a core reset, redirects reach host receive as PASS until software
  reloads the maps. Software cannot close this window through the block.
  Only the top can, by holding its completion ports (Verdict Engine
  Integration, section 7.1).
* The gate patch was derived from the RTL change by hand and rests on the
  equivalence proof. A record in flight across two writes in a row to one
  map key is not tested (Verdict Engine Verification, section 6).
* The testbench sees the host FIFO's fill only at the port. A probe inside
  the block, not kept, saw it full at every rise of ``host_ready`` (Verdict
  Engine Verification, section 7.4).

.. ----------------------------------------------------------------------------
.. README.rst  Run table and records of the layout runs
.. ----------------------------------------------------------------------------

====
Runs
====

``runs.csv`` holds one row for each run that decided something, and each
record ``NNN_name.rst`` gives the cause, the fix and the figures before and
after. A run is named by its record and the variant tried.

The columns are the worst setup slack (``wns_ps``) and its total
(``tns_ps``) at SS, the worst hold slack over SS and FF (``hold_ps``), the
global route's overflow in tracks, the router's violation count at the end
of detailed route (``drc``) and the standard-cell area without taps and fill.
Slack is the flow's own, on extracted wires after routing or on estimated
wires at the clock tree, and sign-off's where the stage reads
``signoff_slack``. A commit with ``+`` is that commit with the run's variant,
which was not committed as such. An empty field was not measured in that run.

``layout.png`` is the routed block and ``congestion.png`` the demand on the
global routes, drawn by ``make pictures`` and reduced to 64 colours with
ImageMagick (``convert -colors 64``). ``patch_1_1.png`` is the corner of
release 1.1's GDS that holds its six new gates, outlined in yellow, with M1
to M4 and their vias, drawn by ``make eco-picture`` and reduced the same way.

``hand_off_rules.txt`` holds the figure lines of the project's own checks on
the hand-off layout of release 1.0, written by ``make rule-results``,
``hand_off_rules_1_1.txt`` those of release 1.1, written by ``make
eco-rule-results``, and ``hand_off_rules_1_2.txt`` those of release 1.2, the
1,100 MHz grade, written by ``make grade-rule-results``. ``layout_1_2.png``
is the grade's routed block, drawn by ``make grade-pictures`` and reduced
the same way. Runs 014 and 015 are the grade's; their stage ``final`` is the
grade's own flow, at 909 ps. The stage ``eco`` in the table is release 1.1's gate
patch on the routed layout of release 1.0.

``hand_off_rules_2_0.txt`` holds the figure lines of the project's own
checks on the layout of release 2.0, the derivative with a 32-entry window,
written by ``make w32-rule-results``, and ``layout_2_0.png`` is its routed
block, drawn by ``make w32-pictures`` and reduced the same way. Runs 017 to
019 are the derivative's; their stage ``final`` is its own flow, on its own
outline.

``hand_off_rules_1_3.txt`` holds the figure lines of the project's own
checks on the layout of release 1.3, the low-power drop-in with gated macro
clocks, written by ``make lp-rule-results``, and ``layout_1_3.png`` is its
routed block, drawn by ``make lp-pictures`` and reduced the same way. Run
020 is the release's; its stage ``final`` is its own flow, on release 1.0's
die. In the run table, a commit with ``+`` is that commit with the
variant's uncommitted change to the tree stage. Run 021 built all five
releases from a clean checkout of release 1.3's commit, ca14cba, and checked
their release bars.

``hand_off_rules_1_4.txt`` holds the figure lines of the project's own
checks on the layout of release 1.4, the ECO-ready base with spare cells,
written by ``make sp-rule-results``, with the spare check's lines among
them. ``spare_map_1_4.txt`` is the spare map of its final layout, written by
``make sp-spare-map`` (``scripts/check_spares.py --map``), and
``layout_1_4.png`` is its routed block with every spare cell outlined,
drawn by ``make sp-picture``. Run 022 is the release's; its stage ``final``
is its own flow, on release 1.0's die, and its stage ``signoff_slack`` is
sign-off's slack run alone on a trial layout. In the run table, a commit
with ``+`` is that commit with the trial's uncommitted change to the flow.
Run 023 built all six releases from a clean checkout of release 1.4's
commit, 376220a, and checked release 1.4's release bars.

``hand_off_rules_1_6.txt`` holds the figure lines of the project's own
checks on the layout of release 1.6, the repair of the APB bridge and of the
flush, written by ``make rp-rule-results``. ``spare_map_1_6.txt`` is the
spare map of its final layout, written by ``make rp-spare-map``, and
``layout_1_6.png`` is its routed block with every spare cell outlined, drawn
by ``make rp-picture``. Run 026 is the release's. In the run table, a commit
with ``+`` is that commit with the trial's uncommitted tree stage.

``hand_off_rules_1_7.txt`` holds the figure lines of the project's own
checks on the layout of release 1.7, the repair of the classification in the
cycle of a flush's head load, written by ``make hl-rule-results``.
``spare_map_1_7.txt`` is the spare map of its final layout, written by
``make hl-spare-map``, and ``layout_1_7.png`` is its routed block with every
spare cell outlined, drawn by ``make hl-picture``. Run 028 is the release's,
and run 029 built all eight levels from a clean checkout of its commit.

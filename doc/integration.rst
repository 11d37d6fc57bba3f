.. ----------------------------------------------------------------------------
.. integration.rst  Notes for chip integration
.. ----------------------------------------------------------------------------

===========================
Verdict Engine Integration
===========================

1 Block
=======

The verdict engine is delivered as one hard macro, ``verdict_engine``, of
185.166 x 132.300 um, with twelve SRAM macros inside. Its signals use M1 to
M7, and its supply pins are the M9 straps.

1.1 Views
---------

The views of release 1.0 are listed below. ``make views`` writes all of them
under ``build/views/`` from the routed database. The abstract, the timing
models and the standalone constraints of release 1.0 are committed under
``views/``, and sign-off's rebuilt check compares them with the ones that the
run builds. The GDS, netlist and SPEF stay build outputs. The views of
release 1.1 are described in section 7.

================ ================================================ ===================================================
View             File                                             Written by
================ ================================================ ===================================================
GDS              ``build/views/verdict_engine.gds``               ``make finish`` (``scripts/merge_gds.py``), copied
                                                                  by ``make views``
Abstract LEF     ``views/verdict_engine.lef``                     ``make views`` (``flow/views.tcl``, then
                                                                  ``scripts/abstract_lef.py``)
Liberty          ``views/verdict_engine_func_slow.lib``,          ``make views`` (``flow/timing_model.tcl``), one
                 ``_func_typical``, ``_func_fast``,               session for each mode and corner
                 ``_shift_slow``, ``_shift_fast``
SDC              ``views/verdict_engine_func.sdc``,               ``make views`` (``flow/final_sdc.tcl``)
                 ``views/verdict_engine_shift.sdc``
Netlist          ``build/views/verdict_engine.v``                 ``make finish``, copied by ``make views``
SPEF             ``build/views/verdict_engine.spef``              ``make views`` (``flow/extract.tcl``)
Rule results     ``runs/hand_off_rules.txt``                      ``make rule-results``, after ``make checks``
================ ================================================ ===================================================

One SPEF is extracted, with the kit's one set of extraction rules and the ohms
of each via cut, and it serves every corner. It equals sign-off's own
extraction of the same layout apart from its header.

Each timing model holds one mode at one corner, named in its library name and
its comment. The functional models (``func``) are timed with ``scan_en`` and
``test_mode`` at 0, and the shift models (``shift``) with ``test_mode`` at 1,
``scan_en`` free and both clocks at 10 ns. The models are written from the
project's constraints without a driving cell on the ports, so that the driver
is not counted into every arc. Their setup and hold checks include the 5%
derate of the constraints, and their clock-to-output and clock tree arcs do
not, so the top applies its own derates to them. Timing through the SRAM
macros rests on their typical-only views with a 10% derate and is an
estimate.

The standalone SDC files hold only SDC commands. The project's constraints
count the port budgets from the register nearest the mean clock arrival,
which sign-off picks for each corner in a session of its own, and which is a
different register at SS and at FF. The standalone files name one register
for each clock with ``-reference_pin``, the one whose early and late arrival
come nearest, at both corners, to those of the register picked there. Their
banner names the register and that distance, 0.10 ps for ``clk`` and 1.85 ps
for ``pclk``, which has only 91 registers.

1.2 Model correlation
---------------------

``make model-correlation`` times each model and the flat routed block with
the SPEF under the same port conditions (clocks on their ports, input and
output delays of 0, no driving cell, a 5 fF load, the constraints' derates)
and compares every port. The table gives the largest difference, model less
flat, in each port group at each model, from the run named in the README.

================================ ======== ======== ======== ======== ========
Port group func SS func TT func  FF       shift    SS       shift    FF
================================ ======== ======== ======== ======== ========
Completion in (``cmp*``)         0.00     0.01     0.01     0.01     0.01
Completion out (``cmpN_ready``)  0.04     0.39     0.33     0.04     0.33
``free_*`` out                   0.09     0.38     0.25     0.09     0.25
``host_*`` out                   0.38     0.43     0.33     0.38     0.33
``tx_*`` out                     0.38     0.42     0.21     0.38     0.21
``cpu_*`` out                    0.41     0.39     0.40     0.41     0.40
``*_ready`` in                   0.00     0.00     0.00     0.00     0.01
APB in                           0.01     0.01     0.01     0.01     0.01
APB out                          0.27     0.25     0.31     0.27     0.31
``scan_in``                      0.00     0.01     0.00     0.01     0.01
``scan_en``                      untimed  untimed  untimed  0.00     0.00
``scan_out``                     0.69     0.34     0.25     0.69     0.25
``rst_n``, ``presetn``           0.00     0.00     0.00     0.01     0.00
================================ ======== ======== ======== ======== ========

Figures are in ps, the largest of setup and hold at inputs and of the late
and early clock-to-output delay at outputs. ``scan_en`` is held at 0 by case
analysis in ``func``.

The late clock-to-output arcs of the models read up to 0.7 ps over
the flat timing, which is on the safe side. The models carry no bound for
``rst_n`` and ``presetn``, which the block times against one core period with
clock latency ignored, so the top keeps its own bound on them.

1.3 Constraint correlation
--------------------------

``make sdc-correlation`` times the final netlist with the SPEF in a fresh
session for each mode and corner, once with the standalone SDC and once with
the project's constraints, and compares the worst slacks and the endpoint
counts. The table gives the result of the run named in the README.

====== ====== ================= ================= =============== ===============
Mode   Corner Worst setup (ps)  Worst hold (ps)   Timed endpoints Unconstrained
====== ====== ================= ================= =============== ===============
func   SS     54.057 / 54.057   36.406 / 36.418   17775 / 17775   41 / 41
func   FF     250.979 / 251.080 9.578 / 9.615     17775 / 17775   41 / 41
shift  SS     716.658 / 716.658 36.406 / 36.418   26166 / 26166   54 / 54
shift  FF     865.181 / 865.181 9.578 / 9.615     26166 / 26166   54 / 54
====== ====== ================= ================= =============== ===============

Each pair gives the project's constraints first and the standalone SDC
second. The largest difference in the table is 0.10 ps, and 0.56 ps over
every figure of the comparison, the worst ``pclk`` setup slack in ``func`` at
SS, which also compares each path group and the port paths. A single path
from or to an APB port can differ by up to 1.85 ps at FF, on the safe side,
and by up to 0.72 ps at SS, on the optimistic side. No worst slack shows
this on this layout.

2 Pins
======

Every signal pin is on the track grid of its layer. The pins are listed by
edge below.

====== ======== ===================================================================
Edge   Layer    Pins
====== ======== ===================================================================
West   M4       ``cmpN_valid``, ``cmpN_data[95:0]``, ``cmpN_ready`` for N = 0 to 3
                (392)
East   M4       ``free_*``, ``host_*``, ``tx_*``, ``cpu_*`` valid, data and ready
                (328)
South  M5       ``pclk``, ``presetn``, ``apb_*``, ``scan_en``, ``test_mode``,
                ``scan_in[31:0]``, ``scan_out[31:0]`` (154)
North  M7       ``clk``, at the centre of the edge, x = 92.583 um
North  M5       ``rst_n``
Top    M9       ``VDD`` and ``VSS``, 183 straps each
====== ======== ===================================================================

3 Clocks and resets
===================

The requirements on the clocks and resets are listed below. Figures at SS are
from sign-off's slow-corner parasitics, with the 5% derates.

============================================ ============================================
Requirement                                  Value
============================================ ============================================
``clk`` period                               1.0 ns
``pclk`` period                              at least four ``clk`` periods (10 ns planned),
                                             asynchronous to ``clk``
``clk`` insertion to balance against, SS     mean 238.9 ps, midway between early and late;
                                             latest 280.6 ps
``clk`` insertion in the models              236.4 ps at SS, 174.5 ps at TT, 142.9 ps at
                                             FF (``max_clock_tree_path``, no derate)
``clk`` skew inside the block, SS with OCV   77.8 ps, limit 80 ps (48.5 ps between late
                                             arrivals)
Reset pulse at power-up                      both resets low for at least four cycles of
                                             their own clocks
Reset order                                  free; either may be asserted alone
                                             (interface section 4.3)
``rst_n`` pulse after power-up               at least four ``clk`` cycles
``presetn`` pulse after power-up             any width, one ``pclk`` cycle included
``test_mode``                                0 in functional use
============================================ ============================================

Both resets are asynchronous, active low, and synchronised inside the block.
The top balances its own sinks against the mean arrival, which is also the
point from which the port budgets count.

Skew is taken as a timing path sees it. For a pair of sinks it is the late
arrival at one less the early arrival at the other, less the difference
between late and early arrival at the last tree pin that both share. The
figure is the worst over every pair of ``clk`` sinks, the macros' clock pins
included, at SS on sign-off's parasitics.

The models' clock tree arcs hold the latest and the earliest arrival at the
registers and macro clock pins without derates. With the 5% late derate the
SS arc gives 248.2 ps, equal to the flat block's latest arrival with an ideal
clock input. With the constraints' ``BUFx4`` driver on ``clk`` as well, it
gives 282.4 ps against the clock check's 280.6 ps, since the model presents
its clock pin as one lumped load where the block has a wire.

4 Port budgets
==============

Every port is driven from or into a register through a port buffer. The
budgets count from the mean ``clk`` or ``pclk`` arrival at the block's
registers. The input figure is the share of the period that the top keeps
for its path up to the pin, and the output figure the share it keeps after
the pin, its register's setup included. The minimum delay is 0 in every case,
so the top's hold paths need no more than a positive delay.

==================================== ======= ========= ========= =========================
Interface                            Clock   Period    Top keeps Block keeps
==================================== ======= ========= ========= =========================
Completion ports (``cmp*``)          clk     1000 ps   400 ps    600 ps
Dispatch (``free_*``, ``host_*``,    clk     1000 ps   500 ps    500 ps
``tx_*``, ``cpu_*``)
APB (``apb_*``)                      pclk    10 ns     5 ns      5 ns
Scan, in ``shift``                   clk     10 ns     5 ns      5 ns
``rst_n``, ``presetn``               none                        one core period
==================================== ======= ========= ========= =========================

The block's share carries the 30 ps setup uncertainty of the constraints.
The resets are bounded to one core period with clock latency ignored and have
no hold check.
The scan ports of chain 31 count from ``pclk``, and those of the other
chains from ``clk``.

5 Routing and power
===================

5.1 Reserved tracks
-------------------

Every fourth track of M6 and M7 is left empty across the whole block for
top-level nets that cross it. The abstract's obstructions on M6 and M7 cover
the block except these tracks, each left open over its wire width and the
layer's spacing on both sides, and they take the spacing rule of one wire
(``DESIGNRULEWIDTH``), since the block's metal beside the tracks is one wire
wide. ``make check-abstract-lef`` checks the written LEF against the track
grid. The tracks are listed below.

====== ========== =============== ========= ========= ======= ============
Layer  Direction  First track     Pitch     Last      Count   Open width
====== ========== =============== ========= ========= ======= ============
M6     horizontal y = 0.144 um    0.256 um  132.240   517     0.096 um
M7     vertical   x = 0.039 um    0.256 um  185.127   724     0.096 um
====== ========== =============== ========= ========= ======= ============

The ``clk`` pin sits on the M7 track at x = 92.583 um, which is not reserved.
The lower layers are covered whole, except a gap of the layer's spacing
around each pin.

5.2 Power
---------

The power pins and the drop budget are listed below.

=========================== =================================================
Item                        Value
=========================== =================================================
Supply                      0.7 V, ``VDD`` and ``VSS``
Pins                        M9 straps, 183 each, 0.98 um wide
Static IR drop budget       2.5% of the supply, block and chip grid together
Block's own drop            1.18% (8.2 mV), the worst of both rails
Chip grid's share           what remains of the 2.5%
=========================== =================================================

The block's drop is measured by sign-off from its M9 pins down, with the
supply ideal at every pin shape. The drop analysis takes each 256x64 bank at
3 mW and each other macro at 2 mW, 32 mW in all (Verdict Engine
Specification, section 13).

Sign-off's ``power`` check gives the power at the workload's activity at TT
as the power of every cell and macro by the kit's Liberty views with that
allowance added. Both figures of release 1.0 (run 009) are listed below.
Every power figure rests on the macros' typical-only Liberty views and is an
estimate.

=============================== =============
Figure                          Release 1.0
=============================== =============
Sign-off's ``power_mw``         76.6 mW
Allowance for the drop analysis 32.0 mW
Power by the kit's views        44.6 mW
Macros by their views           39.2 mW
Logic and clock tree            5.4 mW
Leakage                         1.58 mW
=============================== =============

6 Scan
======

The block has 32 scan chains, stitched by location, with the figures below.
Shift runs at 100 MHz with ``test_mode`` at 1 and ``scan_en`` at 1. Clock
gates are opened by ``scan_en``.

============================== =============================================
Item                           Value
============================== =============================================
Chains                         32, ``scan_in[i]`` to ``scan_out[i]``
Length                         91 to 263 flops, at most 400
Clock                          ``pclk`` for chain 31, ``clk`` for the others
Inversion                      every SDFH flop inverts, so a chain of odd
                               length gives ``scan_out`` inverted
Chain record                   ``build/flow/scan_chains.txt``, each chain's
                               length, parity, first and last flop
============================== =============================================

7 Release 1.1
=============

7.1 Change
----------

Release 1.1 changes one dispatch rule. A redirect whose map entry is invalid
(a miss) now leaves on host receive as a PASS descriptor (return code 2,
target 0, bit 88 clear) and is counted as pass, where release 1.0 sent its
buffer to buffer free and counted it as drop. Every other rule is unchanged,
and no state is added (Verdict Engine Specification, sections 2.4 and 15).
The change is made as an ECO on the routed layout of release 1.0, so the
outline, the pins and the port budgets are unchanged.

The top must allow for the following.

* Software must load the maps after every core reset before it wants
  redirects. The initialisation sweep leaves every entry invalid, and until
  software writes an entry, every redirect that reads it leaves on host
  receive as a PASS and is counted as pass (Verdict Engine Interface,
  section 4.3). Loading the maps takes tens of microseconds over APB.
  Software cannot close this window through the block, since verdicts are
  taken from the end of the sweep and every queue is then enabled. A top
  that must not pass such redirects to the host holds its completion ports
  until the maps are loaded.
* Host receive now also carries misses, so its load can rise above that of
  the PASS verdicts alone, and buffer free carries fewer words. The
  descriptor and the counters do not tell a miss from a PASS.

7.2 Views
---------

The hand-off views of release 1.1 are built by ``make`` from the ECO layout.
The views directly under ``views/`` stay those of release 1.0. The table
below gives, for each view, whether integration must take it anew for
release 1.1.

============ =========================================== ===========================================
View         Release 1.1                                 Integration
============ =========================================== ===========================================
GDS, netlist ``build/eco_1_1/views/``                    take anew, since six gates were added
SPEF         ``build/eco_1_1/views/verdict_engine.spef`` take anew, since twelve nets changed
Liberty      ``views/release_1_1/``, five models         take anew, since cell area and arcs changed
SDC          ``views/release_1_1/``, both modes          take anew, since the reference pin changed
Abstract LEF ``views/verdict_engine.lef``                keep release 1.0's, which is equal
============ =========================================== ===========================================

The patch moved no pin, blockage or obstruction, so ``make eco-views`` writes
an abstract equal to release 1.0's, and release 1.1's sign-off compares it
with the committed one under ``views/``. The timing models differ from
release 1.0's in the cell area and in a few table values of their arcs. The
standalone SDC files count the port budgets from another reference register,
``u_intake.g_discards[17].count[8]``, whose arrivals are 0.19 ps from those of
the register that sign-off picks. The leaf arrivals of the tree moved by less
than a picosecond, which was enough to change the nearest register. The
budgets themselves are unchanged.

The figures of sections 1.2, 1.3 and 3 are those of the release 1.0 layout.
Run 010 measured the same clock insertion, skew and port register arrivals
on the layout of release 1.1, whose clock tree is unchanged, and both
correlation runs passed on release 1.1's views.

8 Release 1.2, the 1,100 MHz grade
==================================

8.1 Drop-in
-----------

Release 1.2 is the 1,100 MHz grade of release 1.1: the same function and
ports, laid out anew at a core period of 909 ps (Verdict Engine
Specification, section 16). It takes release 1.1's place in the chip
floorplan. Its die, its pins (places, layers and order), its reserved M6 and
M7 tracks and its supply pins are those of release 1.0: sign-off compares
the ports, pins, pin order and outline with release 1.0's layout and finds
no change, and ``make grade-views`` writes an abstract equal to release
1.0's byte for byte. The rules of section 7.1 hold for the grade as they do
for release 1.1. Figures below are from run 015.

8.2 What integration takes anew
-------------------------------

============ ============================================= ==============================================
View         Release 1.2                                   Integration
============ ============================================= ==============================================
GDS, netlist ``build/grade_1_2/views/``                    take anew: a new netlist, placement and routing
SPEF         ``build/grade_1_2/views/verdict_engine.spef`` take anew
Liberty      ``views/release_1_2/``, five models           take anew: arcs at the grade's layout
SDC          ``views/release_1_2/``, both modes            take anew: ``clk`` at 909 ps, and the bounds
                                                           of the resets and the APB crossings at 909 ps
Abstract LEF ``views/verdict_engine.lef``                  keep release 1.0's, which is equal
============ ============================================= ==============================================

The top's own constraints take ``clk`` at 909 ps. The port budgets stay in
absolute time: 400 ps on the completion inputs, 500 ps on the dispatch
outputs, 5 ns on APB.

8.3 Clock
---------

============================================ ============================================
Figure at SS, sign-off's parasitics          Release 1.2
============================================ ============================================
``clk`` period                               909 ps
Mean arrival, midway between early and late  246.9 ps (release 1.0: 238.9 ps)
Latest arrival                               285.1 ps (release 1.0: 280.6 ps)
Port registers from 238.9 ps                 +23.0 ps at worst, limit 30 ps
Skew with OCV                                66.0 ps, limit 80 ps (release 1.0: 77.8 ps)
Clock tree arc in the models                 240.9 ps at SS, 180.3 ps at TT, 151.0 ps at
                                             FF (release 1.0: 236.4, 174.5 and 142.9 ps)
============================================ ============================================

The chip balances its clock against release 1.0's mean arrival, 238.9 ps.
The grade's port registers are clocked at most 23.0 ps after it, within the
30 ps that the plan allows, so a dispatch output of the grade can leave up
to 23.0 ps later than at that point and a completion input can lose up to
23.0 ps of hold margin at the top. The models and the standalone SDC give
the grade's own arrivals, so a top that times the grade by them sees both.

8.4 Power
---------

The table gives the power at the workload's activity (sign-off's ``power``
check, at TT, with the same workload run at each release's period; run
015). Sign-off's figure holds the allowance for the drop analysis, which
scales with the clock to 3.3 mW for each 256x64 bank and 2.2 mW for each
256x32 and 128x64 macro. Every power figure rests on the macros'
typical-only Liberty views and is an estimate.

=============================== ============= =============
Figure                          Release 1.1   Release 1.2
=============================== ============= =============
Sign-off's ``power_mw``         76.6 mW       84.3 mW
Allowance for the drop analysis 32.0 mW       35.2 mW
Power by the kit's views        44.6 mW       49.1 mW
Macros by their views           39.2 mW       43.0 mW
Logic and clock tree            5.4 mW        6.1 mW
Leakage                         1.58 mW       1.58 mW
SLVT share of logic cells       2.2%          2.8%
=============================== ============= =============

Power by the views rises with the clock: the macros by 9.5%, close to the
ratio of the clocks, and the logic by 12.6%. Leakage is unchanged, since
the grade's SLVT share is close to release 1.1's. Static IR drop, with the
macros taken at the allowance, is 1.29% (9.0 mV) against the 2.5% limit.

9 Release 2.0, the derivative with a 32-entry window
====================================================

9.1 Block
---------

Release 2.0 is release 1.1's function at a window depth of 32, for a chip
that keeps at most 32 packets of a receive queue in flight (Verdict Engine
Specification, section 17). It is a hard macro of its own, not a drop-in for
releases 1.0 to 1.2: its die is 156.276 x 111.510 um (17,426 um2, 71% of
release 1.0's), with eight 128x64 record banks, two maps and two counter
macros inside. Its signals use M1 to M7 and its supply pins are the M9
straps, as in release 1.0. ``CONFIG`` reads 32 in bits 7:0. Figures below
are from run 018.

9.2 Window rule
---------------

The block accepts tag t of a queue only while t is less than 32 ahead of
that queue's head, the oldest tag not yet released (Verdict Engine
Interface, section 4.1). The head moves only when its record leaves on an
output, and a full output holds the heads of all queues. A verdict for tag
t of queue q must therefore be sent only after tag t - 32 of q has left the
block. The chip's credit for a queue comes from the release of its records
or from ``HEAD[q]``, never from the completion of verdicts. With head 100
slow to complete and tags 101 to 131 waiting in the block, only one verdict
is outstanding, yet tag 132 is ahead of the window until tag 100 has left:
a verdict sent earlier is discarded, counted in the queue's discard counter,
and its buffer is returned on buffer free.

9.3 Pins
--------

Every pin keeps release 1.0's edge and its order along that edge, and
sign-off compares both with release 1.0's layout. The pins are spread evenly
over each edge, so their places differ from release 1.0's.

====== ======== ================================================================
Edge   Layer    Pins
====== ======== ================================================================
West   M4       completion ports, 392 pins from 8.844 to 102.684 um, 0.240 um
                apart
East   M4       dispatch outputs, 328 pins from 8.652 to 102.828 um, 0.288 um
                apart
South  M5       APB, ``pclk``, ``presetn`` and scan, 153 pins from 8.796 to
                147.420 um, 0.912 um apart
North  M7       ``clk``, at the centre of the edge, x = 78.138 um
North  M5       ``rst_n``, x = 83.148 um
Top    M9       ``VDD`` and ``VSS``, 156 and 153 straps
====== ======== ================================================================

Every fourth M6 and M7 track is reserved across the die as in release 1.0
(435 of 1,742 M6 and 610 of 2,441 M7 tracks), the M7 count starting from the
clock pin's track.

9.4 Views
---------

``make w32-views`` writes every view under ``build/release_2_0/views/``
from the routed database, each timing model in a session of its own for one
mode and one corner. The abstract, the five models and the two standalone
SDC files are committed under ``views/release_2_0/``, and sign-off's rebuilt
check compares them with those that the run builds.

============ =============================================== ================================================
View         Release 2.0                                     Against release 1.1
============ =============================================== ================================================
GDS, netlist ``build/release_2_0/views/``                    new block: new die, netlist, placement, routing
SPEF         ``build/release_2_0/views/verdict_engine.spef`` new
Liberty      ``views/release_2_0/``, five models             new, the same ports and modes
SDC          ``views/release_2_0/``, both modes              release 1.0's constraints, with the 128x64
                                                             bank in the typical-only derate
Abstract LEF ``views/release_2_0/verdict_engine.lef``        new outline and pins, reserved tracks open
============ =============================================== ================================================

The models lie within 2.0 ps of the flat block in every mode and corner,
and the standalone SDC files time the block as its constraints do at SS and
FF (``make w32-correlation``, run 018).

9.5 Clock
---------

============================================ ============================================
Figure at SS, sign-off's parasitics          Release 2.0
============================================ ============================================
``clk`` period                               1,000 ps
Mean arrival, midway between early and late  246.4 ps (release 1.0: 238.9 ps)
Latest arrival                               286.3 ps (release 1.0: 280.6 ps)
Port registers from the mean                 18.1 ps at worst, limit 30 ps
Skew with OCV                                69.8 ps, limit 80 ps (release 1.0: 77.8 ps)
Clock tree arc in the models                 242.9 ps at SS, 178.2 ps at TT, 144.6 ps at
                                             FF
============================================ ============================================

The chip balances its clock against the derivative's own mean arrival, which
the models and the standalone SDC give. The thinnest hold margin of the block
is +4.0 ps at FF, from ``scan_in[1]`` to the first flop of its chain, whose
clock arrives 23 ps after the mean. The timing models carry it as the port's
hold requirement, and a top that drives ``scan_in`` straight from a register
should check it with its own clock arrival.

9.6 Power
---------

The table gives the power at the workload's activity (sign-off's ``power``
check at TT; release 1.1 from run 015, release 2.0 from run 018). Sign-off's
figure holds the allowance for the drop analysis, 32 mW for release 1.1 and
24 mW for the derivative, whose twelve macros are each taken at 2 mW. Every
power figure rests on the macros' typical-only Liberty views and is an
estimate.

=============================== ============= =============
Figure                          Release 1.1   Release 2.0
=============================== ============= =============
Sign-off's ``power_mw``         76.6 mW       68.5 mW
Allowance for the drop analysis 32.0 mW       24.0 mW
Power by the kit's views        44.6 mW       44.5 mW
Macros by their views           39.2 mW       39.2 mW
Logic and clock tree            5.4 mW        5.3 mW
Leakage                         1.58 mW       1.56 mW
=============================== ============= =============

By the kit's views the derivative draws 0.1 mW less than release 1.1, and
8.0 mW of the 8.1 mW between sign-off's figures is the allowance's. The
128x64 bank's view gives each clock edge the energy of the 256x64 bank's.
Static IR drop, with each of the twelve macros taken at 2 mW, is 0.99%
(7.0 mV) against the 2.5% limit, the worst point at the byte counter macro.

10 Release 1.3, the low-power drop-in with gated macro clocks
=============================================================

10.1 Drop-in
------------

Release 1.3 is release 1.1's function with a clock gate in front of each of
the fourteen macro clock pins, laid out anew at 1.0 GHz (Verdict Engine
Specification, section 18). It takes release 1.1's place in the chip
floorplan. Its die, its pins (places, layers and order), its reserved M6 and
M7 tracks and its supply pins are those of release 1.0: sign-off compares
the ports, pins, pin order and outline with release 1.0's layout and finds
no change, and ``make lp-views`` writes an abstract equal to release 1.0's
byte for byte. Every cycle at the ports is release 1.1's, and scan is
unchanged: 32 chains, with ``scan_en`` opening the macro gates in shift.
The rules of section 7.1 hold as they do for release 1.1. Figures below are
from run 020.

10.2 What integration takes anew
--------------------------------

============ ================================================ ================================================
View         Release 1.3                                      Integration
============ ================================================ ================================================
GDS, netlist ``build/release_1_3/views/``                     take anew: a new netlist, placement and routing
SPEF         ``build/release_1_3/views/verdict_engine.spef``  take anew
Liberty      ``views/release_1_3/``, five models              take anew: arcs at the release's layout
SDC          ``views/release_1_3/``, both modes               take anew: the budgets count from the
                                                              release's own clock reference registers
Abstract LEF ``views/verdict_engine.lef``                     keep release 1.0's, which is equal
============ ================================================ ================================================

The top's own constraints are release 1.0's: ``clk`` at 1.0 GHz, 400 ps on
the completion inputs, 500 ps on the dispatch outputs, 5 ns on APB. The
models lie within 2.0 ps of the flat block in every mode and corner, and the
standalone SDC files time the block as its constraints do at SS and FF
(``make lp-correlation``).

10.3 Clock
----------

============================================ ============================================
Figure at SS, sign-off's parasitics          Release 1.3
============================================ ============================================
``clk`` period                               1,000 ps
Mean arrival, midway between early and late  249.7 ps (release 1.0: 238.9 ps)
Latest arrival                               289.6 ps (release 1.0: 280.6 ps)
Port registers from 238.9 ps                 +20.9 ps at worst, limit 30 ps
Skew with OCV                                78.7 ps, limit 80 ps (release 1.0: 77.8 ps)
Clock tree arc in the models                 248.2 ps at SS, 186.8 ps at TT, 151.7 ps at
                                             FF (release 1.0: 236.4, 174.5 and 142.9 ps)
============================================ ============================================

The chip balances its clock against release 1.0's mean arrival, 238.9 ps.
The release's port registers are clocked at most 20.9 ps after it, within
the 30 ps that the plan allows, so a dispatch output can leave up to 20.9 ps
later than at that point and a completion input can lose up to 20.9 ps of
hold margin at the top. The models and the standalone SDC give the
release's own arrivals.

10.4 Power
----------

Power is what integration takes anew. The table gives it at the workload's
activity (sign-off's ``power`` check at TT, release 1.1 from run 015 and
release 1.3 from run 020). Sign-off's figure holds the allowance for the
drop analysis, 32 mW for both. Every power figure rests on the macros'
typical-only Liberty views and is an estimate; a compiled SRAM that stops
its own clock when disabled would gain less from the gates.

=============================== ============= =============
Figure                          Release 1.1   Release 1.3
=============================== ============= =============
Sign-off's ``power_mw``         76.6 mW       47.5 mW
Allowance for the drop analysis 32.0 mW       32.0 mW
Power by the kit's views        44.6 mW       15.5 mW
Macros by their views           39.2 mW       10.1 mW
Logic and clock tree            5.4 mW        5.4 mW
Leakage                         1.58 mW       1.57 mW
=============================== ============= =============

The saving follows the macros' enable duties over the workload run, which
holds bring-up, map set-up and APB read-back beside about 16,250 verdicts.
A workload with more verdicts a cycle keeps the macros enabled longer and
so draws more; each macro clock pin adds 2.69 mW for each unit of its
enable's duty. Static IR drop, with the macros taken at
the allowance, is 0.76% (5.3 mV) against the 2.5% limit.

11 Release 1.4, the ECO-ready base with spare cells
===================================================

11.1 Drop-in
------------

Release 1.4 is release 1.3 laid out again with 52 groups of spare cells
(Verdict Engine Specification, section 19), so that a later change of
function can be made in the metal layers alone. It takes release 1.3's
place. Its function, ports, pins, reserved tracks and supply pins are
release 1.3's, which are release 1.0's: sign-off compares the ports, pins,
pin order and outline with release 1.0's layout and finds no change, and
``make sp-views`` writes an abstract equal to release 1.0's byte for byte.
Scan has the same 32 chains, now with the 104 spare flops among their
8,334 flops. Figures below are from run 022.

11.2 What integration takes anew
--------------------------------

The table gives each view.

============ ================================================ ================================================
View         Release 1.4                                      Integration
============ ================================================ ================================================
GDS, netlist ``build/release_1_4/views/``                     take anew: a new placement and routing
SPEF         ``build/release_1_4/views/verdict_engine.spef``  take anew
Liberty      ``views/release_1_4/``, five models              take anew: arcs at the release's layout
SDC          ``views/release_1_4/``, both modes               take anew: the budgets count from the
                                                              release's own clock reference registers
Abstract LEF ``views/verdict_engine.lef``                     keep release 1.0's, which is equal
============ ================================================ ================================================

The models lie within 2.0 ps of the flat block in every mode and corner, and
the standalone SDC files time the block as its constraints do at SS and FF
(``make sp-correlation``). The clock's mean arrival at SS is 239.9 ps, and
the port registers are clocked at most 24.1 ps after release 1.0's 238.9 ps,
within the 30 ps that the plan allows. Power at the workload is 47.66 mW by
sign-off's figure, 15.66 mW by the kit's views, against release 1.3's 47.54
and 15.54 mW, and rests on the macros' typical-only views as before.

11.3 Spare cells
----------------

A group holds two ``SDFHx1`` scan flops, two ``NAND2x1``, two ``NOR2x1``,
two ``INVx2``, one each of ``AOI22x1``, ``OAI22x1``, ``XOR2x2`` and
``BUFx4``, and a ``TIELOx1`` and a ``TIEHIx1``, all in RVT. Each gate's
inputs sit on its group's ties, the NAND and OAI gates' on ``TIEHI`` and the
others' on ``TIELO``, and its output is open. Each spare flop has ``D`` on
``TIELO``, ``SE`` on ``scan_en``, its scan input and output in the nearest
``clk`` chain, and its clock on a leaf of the ``clk`` tree near it. The
groups are named ``spare_gNN`` and their cells ``spare_gNN_<cell>``, such as
``spare_g07_nand_1``.

The groups stand between and around the macro columns, so that every point
of every row lies within 20 um of a group's centre: 39 on one row and 13
folded over two rows in the channels between macros. ``runs/spare_map_1_4.txt``
lists every spare cell with its group, place and nets, and names for each
spare flop the clock gate ahead of its leaf, if any. A spare flop behind a
gate is clocked outside shift only while that gate's enable is high, so a
change that needs a free-running flop takes one of the 56 whose map entry
names no gate.

11.4 The next change
--------------------

The next change of function on this release is made in metal alone. It
moves, adds or removes no cell, and every layer below M1 of the GDS stays as
released. A change takes spare gates and flops from the groups nearest the
logic that it changes, moves their inputs from the tie nets to its own nets
and joins their outputs, routed on M1 to M7 like every signal. The tie
cells stay, since a change that needs a constant finds both in each group.
A spare flop keeps its place in its chain and its clock leaf, so the chains
and the tree stay as they are; the change reconnects only its ``D`` and its
output's functional loads.

12 Release 1.5, map ready bits as a metal-only change
=====================================================

12.1 Drop-in
------------

Release 1.5 adds the ``MAP_READY`` register, whose two bits decide whether a
redirect with an invalid map entry leaves on host receive as a PASS or on
buffer free as a drop (Verdict Engine Interface, sections 2.4 and 3.1). The
change is made on release 1.4's routed database in the metal layers alone,
from spare cells, and the release takes release 1.4's place. Its die, pins
(places, layers and order), reserved tracks and supply pins are release
1.4's, which are release 1.0's. Sign-off's ``frozen`` check finds no change
to the ports, pins, pin order, outline, placement, clock tree, base layers,
M8, M9 or V8, and no cell added, removed, moved or resized (run 024). The
abstract written from the changed layout equals release 1.0's. The clock
tree and its wiring are release 1.4's, since the wiring of all 1,333 clock
nets was compared with release 1.4's and none differs (run 024). The limits
are release 1.4's, which the release's sign-off configuration includes
unchanged. The figures of release 1.5 below are from run 024.

The table gives the sign-off figures that integration sees beside release
1.4's.

============================== ======================= ========================
Figure                         Release 1.4 (run 022)   Release 1.5 (run 024)
============================== ======================= ========================
Setup at SS                    +36.4 ps                +36.5 ps
Hold at FF and SS              +15.6 ps, +44.1 ps      +15.6 ps, +44.1 ps
Scan shift setup               +740.6 ps               +740.5 ps
Sign-off's ``power_mw``        47.665 mW               47.693 mW
Static IR drop, worst rail     0.76%                   0.76% (VSS), VDD 0.62%
============================== ======================= ========================

The worst setup path at SS is in the statistics macros, the same path as in
release 1.4. Power rests on the macros' typical-only views as before.

12.2 What integration takes anew
--------------------------------

The table gives each view. ``make mr-views``, at release 1.5's commit
007c022, builds the GDS, the netlist and the SPEF from the changed layout
under ``build/release_1_5/views/``, and the five timing models and two SDC
files, which differ from release 1.4's, are kept under
``views/release_1_5/``.

============ ================================================ ================================================
View         Release 1.5                                      Integration
============ ================================================ ================================================
GDS, netlist ``build/release_1_5/views/``                     take anew: metal layers and connections changed
SPEF         ``build/release_1_5/views/verdict_engine.spef``  take anew: 66 nets routed again
Liberty      ``views/release_1_5/``, five models              take anew: they differ from release 1.4's
SDC          ``views/release_1_5/``, both modes               take anew: they differ from release 1.4's
Abstract LEF ``views/verdict_engine.lef``                     keep release 1.0's, which is equal
============ ================================================ ================================================

12.3 Masks
----------

Only metal and via masks change. ``runs/mask_layers_1_5.txt`` compares every
layer of the release's GDS with release 1.4's, and the table sums it up.
Every mask below M1 is release 1.4's, and so are the power layers.

============== ============================================ ==================
Layers         Masks                                        Against 1.4
============== ============================================ ==================
Below M1       well, fin, gate, gate cut, active, selects,  unchanged
               LIG, LISD, V0, SDT, VT layers, boundary
Signal metal   M1 to M7, V1 to V6                           changed, 13 masks
Top signal via V7                                           unchanged
Power          M8, V8, M9                                   unchanged
============== ============================================ ==================

On M1 to M7 only the drawn shapes change, and the pin and label shapes are
as in release 1.4.

12.4 Driver change
------------------

Both bits of ``MAP_READY`` read 0 after every core reset, and while a map's
bit is clear every redirect that misses in that map is freed and counted as
drop (Verdict Engine Interface, section 4.3). The top must allow for the
following.

* A driver written for release 1.1, which never writes ``MAP_READY``, sees
  on release 1.5 every miss freed on buffer free and counted as drop, as on
  release 1.0. Redirects with a valid entry are dispatched as before.
* The driver change to plan is one register write. After loading a map,
  software sets that map's bit, and it writes 3 once both maps are loaded.
  Clearing a bit takes that map back to freeing its misses.
* A driver that sets each bit only after loading its map keeps redirects
  after a core reset from the host until the maps are loaded, so the top
  need not hold its completion ports for that reason (section 7.1).
* While a bit is set, that map's misses load host receive as in release
  1.1. While it is clear, they load buffer free.
* ``presetn`` alone keeps both bits, so a reset of the APB side needs no
  new write.

12.5 Spare cells left for a later change
----------------------------------------

The change takes 37 of the 728 spare cells, from groups 14, 20, 25, 39 and
47, and adds, removes or moves none. The two taken flops, which hold the
two bits, are ``spare_g25_flop_1`` and ``spare_g47_flop_1``, both on leaves
of ``clk`` with no clock gate ahead. The other 47 groups are complete. The
table gives the spare cells that remain, by the spare check on the changed
layout (run 024).

========================== =====================================
Spare cells                Release 1.5 (run 024)
========================== =====================================
Gates left unused          485 of 520
Flops left unused          102 of 104
Tie cells with a load      104 of 104
Reach of the groups        every row point within 19.99 um of a
                           group's centre
========================== =====================================

``runs/spare_map_1_5.txt`` is the spare map of the changed layout. It lists
every spare cell with its group, place and nets, as the map of release 1.4
does, so a later change can tell which cells of the five groups are still
free. The rules of section 11.4 hold for that change.

13 Release 1.6, repair of the APB bridge and of the flush
=========================================================

13.1 Drop-in
------------

Release 1.6 repairs two faults of release 1.5 that every earlier release
keeps. After a ``presetn`` pulse the next APB access could take the answer of
the access that the pulse abandoned, and a copy of a record that a flush had
released, arriving during the flush, had its buffer returned a second time
(Verdict Engine Specification, section 21, and Verdict Engine Interface,
sections 4.2 and 4.3). Its function, ports and registers are otherwise
release 1.5's, ``MAP_READY`` included, and it takes release 1.5's place.

The repaired RTL is synthesised and laid out anew by release 1.4's stages,
with spare groups, on release 1.0's die. Its die, pins (places, layers and
order), reserved tracks and supply pins are release 1.0's. Sign-off's
``frozen`` check compares the ports, pins, pin order and outline with release
1.4's final layout, which release 1.5 keeps, and the abstract that the
release builds is held equal to the committed ``views/verdict_engine.lef``,
release 1.0's. The constraints are release 1.3's and the limits release
1.4's, so the port registers are held within 30 ps of release 1.0's mean
arrival at SS, 238.9 ps, as in releases 1.3 to 1.5. The Verdict Engine
Release 1.6 gives the sign-off figures.

13.2 What integration takes anew
--------------------------------

The table gives each view. ``make rp-views`` builds the GDS, the netlist and
the SPEF under ``build/release_1_6/views/``, and the five timing models and
two SDC files, which differ from release 1.0's, are kept under
``views/release_1_6/``.

============ ================================================ ================================================
View         Release 1.6                                      Integration
============ ================================================ ================================================
GDS, netlist ``build/release_1_6/views/``                     take anew: a new netlist, placement and routing
SPEF         ``build/release_1_6/views/verdict_engine.spef``  take anew
Liberty      ``views/release_1_6/``, five models              take anew: arcs at the release's layout
SDC          ``views/release_1_6/``, both modes               take anew: the budgets count from the
                                                              release's own clock reference registers
Abstract LEF ``views/verdict_engine.lef``                     keep release 1.0's, which is equal
============ ================================================ ================================================

The top's own constraints are release 1.0's: ``clk`` at 1.0 GHz, 400 ps on
the completion inputs, 500 ps on the dispatch outputs and 5 ns on APB.

13.3 Masks
----------

Every mask layer is new, since the release is placed and routed anew. Unlike
release 1.5, which kept release 1.4's base and power layers (section 12.3),
the release takes a full mask set.

13.4 Driver change
------------------

The repair needs no driver change. The top must allow for the following,
and the rule for a new head holds in every release.

* A ``presetn`` pulse may fall at any point of an APB access and have any
  width, one shorter than a ``pclk`` period included. The abandoned access
  ends without a response, and the master's next access gets its own
  answer, after extra wait states, within the bound of the Verdict Engine
  Interface, section 1.3. Software need not keep a pulse away from any point
  of an access. In releases before 1.6 a pulse at the third or fourth
  ``pclk`` edge of an access that waits for the core, or one that spans no
  ``pclk`` edge, gives the next access the abandoned access's answer.
* An abandoned write that reached the core may have been performed, as in
  every release, so software that must know reads the register back.
* A copy of a flushed record that arrives before the flush loads the new
  head is a duplicate. It is counted in ``DISCARDS[q]``, and its buffer is
  not returned. In releases before 1.6 the buffer manager receives the
  buffer of such a copy a second time on buffer free.
* Software must write a new head at least ``WINDOW_DEPTH`` past the old one
  (``CONFIG`` bits 7:0, 64) while copies of flushed records can still
  arrive. A flushed tag that lies in the new window is taken as a new verdict
  after the head load, so its buffer can leave again.
* The ``MAP_READY`` rules of section 12.4 hold unchanged.

13.5 Spare cells
----------------

The layout holds spare groups placed by release 1.4's spare stage, and the
repair takes none of them, so the rules of section 11.4 hold for a later
change on this release. ``make rp-spare-map`` writes the spare map of the
release's layout (``runs/spare_map_1_6.txt``), which names the clock gate, if
any, ahead of each spare flop. More spare flops sit behind a clock gate than
in release 1.4, and none behind the APB bridge's access or response gate.
The Verdict Engine Release 1.6 gives the counts.

14 Release 1.7, classification in the cycle of the head load
============================================================

14.1 Drop-in
------------

Release 1.7 repairs a fault of release 1.6 that every earlier release
keeps. A late verdict for an empty slot of the old window that the intake
granted in the cycle in which a flush loaded the new head, with the queue
enabled during the flush, was stored and left later under a tag of the new
window, whose own verdict was then lost (Verdict Engine Specification,
sections 7 and 21.2, and Verdict Engine Interface, section 4.2). Its
function, ports and registers are otherwise release 1.6's, and it takes
release 1.6's place.

The repaired RTL is synthesised and laid out anew by release 1.6's stages,
with spare groups, on release 1.0's die. Its die, pins, reserved tracks and
supply pins are release 1.0's, sign-off's ``frozen`` check compares the
ports, pins, pin order and outline with release 1.4's final layout, and the
abstract is held equal to release 1.0's ``views/verdict_engine.lef``. The
port registers are held within 30 ps of release 1.0's mean arrival at SS,
238.9 ps. The Verdict Engine Release 1.7 gives the sign-off figures.

14.2 What integration takes anew
--------------------------------

The table gives each view. ``make hl-views`` builds the GDS, the netlist and
the SPEF under ``build/release_1_7/views/``, and the five timing models and
two SDC files are kept under ``views/release_1_7/``.

============ ================================================ ================================================
View         Release 1.7                                      Integration
============ ================================================ ================================================
GDS, netlist ``build/release_1_7/views/``                     take anew: a new netlist, placement and routing
SPEF         ``build/release_1_7/views/verdict_engine.spef``  take anew
Liberty      ``views/release_1_7/``, five models              take anew: arcs at the release's layout
SDC          ``views/release_1_7/``, both modes               take anew: the budgets count from the
                                                              release's own clock reference registers
Abstract LEF ``views/verdict_engine.lef``                     keep release 1.0's, which is equal
============ ================================================ ================================================

Every mask layer is new, since the release is placed and routed anew.

14.3 Driver change
------------------

The repair needs no driver change. Software may enable a queue at any time
during its flush: the queue counts as disabled until the head load. A late
verdict for the old window that is in flight around the head load is either
discarded with its buffer returned or, once the head is loaded, a duplicate
behind the new head whose buffer is not returned. It is never stored. The
rules of section 13.4 hold unchanged.

14.4 Spare cells
----------------

The layout holds spare groups placed by release 1.4's spare stage, and the
repair takes none of them. ``make hl-spare-map`` writes the spare map of the
release's layout (``runs/spare_map_1_7.txt``). 43 of the 104 spare flops sit
behind a clock gate, and none behind the APB bridge's access or response
gate.

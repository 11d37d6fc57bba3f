.. ----------------------------------------------------------------------------
.. 017_release_2_0_first.rst  The derivative's outline and first layout
.. ----------------------------------------------------------------------------

=====================================================
017 The 32-entry derivative: outline and first layout
=====================================================

Stage: ``make w32-synth`` to ``make w32-finish`` and ``make w32-views`` at
commit 5d1b540, the early sign-off of the placed layout, and the first
sign-off (``signoff run signoff/verdict_engine_w32.toml``), at 8 threads.
The derivative is release 1.1's RTL with a window depth of 32, laid out at
1.0 GHz on its own outline (Verdict Engine Specification, section 17).

Netlist and outline
===================

Synthesis with release 1.0's script and the derivative's constraints took
12 s. Sign-off counts 25,304 cells in the netlist and 24,759 logic cells
against the limit of 54,000.

================================ ================ ================
Figure                           Release 1.0      Release 2.0
================================ ================ ================
Cells (synthesis)                30,394           25,316
Registers                        8,230            7,161
Area with macros                 11,516.9 um2     7,980.6 um2
Synthesis estimate of the clock  met, 4 ps        met, 4 ps
================================ ================ ================

The floorplan stage derived the outline from this netlist at 52% after the
scan swap:

.. code-block:: text

   floorplan: cells 3990.3 um2, scan swap +522.0 um2 (7161 flops), taps 106.3 um2 (3645 estimated), macros 4153.2 um2
   floorplan: sized from this netlist, die 156.276 x 111.510 um, ratio 1.4015, core 154.116 x 109.350 um
   floorplan: 2765 taps placed, utilisation 51.90% after the scan swap

The die, 156.276 x 111.510 um (17,426.3 um2), and the core, 154.116 x
109.350 um (16,852.6 um2), are now held by ``flow/release_2_0/settings.tcl``
(``die_width_um``, ``die_height_um``), and the derivative's sign-off
configuration holds the die area at 17,426 to 17,427 um2 as a goal. The
floorplan check passed at 51.90% with the ratio 1.4015.

The first floorplan placed the pins with release 1.0's group constraints.
The placer then chose another order of the groups (west cmp3, cmp2, cmp1,
cmp0 where release 1.0 has cmp3, cmp0, cmp2, cmp1, and the east and north
edges changed too). The floorplan script now places each edge's pins in
release 1.0's order, read as groups in that order, spread evenly over the
edge, and the derivative's pins then matched release 1.0's final layout pin
for pin along every edge.

First layout
============

``make w32-finish`` took about two minutes from the netlist to the GDS.

================================ ================== ==================
Stage                            Setup at SS        Hold at FF
================================ ================== ==================
Clock tree                       +26.8 ps           +21.9 ps
Global route                     +30.3 ps           +25.0 ps
Detailed route                   +32.8 ps           +14.5 ps
================================ ================== ==================

Global routing left an overflow of 2 tracks on 2 gcell edges (release 1.0:
5). On the congestion map the densest area is the band between the bank
rows west of the centre, where the valid array and the head selects sit; the
channels beside the banks' pin edges stayed below the band's density. The
router ended with 0 violations. The clock tree stage read 265.1 ps of
insertion, 32.5 ps of spread, port registers within 13.9 ps and macro clock
pins within 16.7 ps of the mean. The early sign-off of the placed layout
passed (lock, placement, exceptions, constrained and sdc).

First sign-off
==============

The first sign-off ran 20.5 minutes and ended ``SIGNOFF FAIL``, 28 checks
passing, with setup +41.1 ps at SS, hold +18.1 ps at FF, 988 verdicts per
1,000 cycles, 10 cycles of latency, 68.6 mW and 0.99% of IR drop.

* ``frozen`` could not run: its start, release 1.0's final DEF, names the
  256x64 banks, which the derivative's views do not hold. The start is now
  release 1.0's final layout without its wires and its eight banks (``make
  w32-pin-plan``, ``scripts/pin_plan_def.py``), which still holds every port
  and pin. Run alone with that start, ``frozen`` passed on ports and pin
  order.
* ``electrical`` failed on fanout in every mode and corner: two nets of the
  tree drove 28 and 26 pins against the constraints' limit of 24. Each was
  a net that the tree builder had filled to 24 loads and that the macros'
  clock buffers then joined (four banks on one, the counter, a bank and a map
  on the other). Run 018 gives the fix.
* ``record`` waited for the figures that a ``--record`` run writes.

The mutant check caught 30 of 30 mutants and 19 of 20 in control logic. The
survivor, 90, inverts a constant in the statistics unit's core reset term of
its read update.

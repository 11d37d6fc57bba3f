.. ----------------------------------------------------------------------------
.. integration.rst  Notes for chip integration
.. ----------------------------------------------------------------------------

===========================
Verdict Engine Integration
===========================

1 Block
=======

The block is delivered as one hard macro, ``verdict_engine``, with the views
below. ``make views`` writes them under ``build/views/`` from the routed
database, and ``make finish`` writes the GDS.

=================== ========================================================
View                Content
=================== ========================================================
GDS                 merged layout with the kit's cells and macros
Abstract LEF        outline, pins, and obstructions on M1 to M7
Liberty             one timing model for each corner (SS, TT, FF), written
                    in a session of its own
Netlist             final Verilog netlist with scan stitched
SPEF                parasitics of the routed block for each corner
SDC                 ``constraints/verdict_engine_func.sdc`` and
                    ``constraints/verdict_engine_shift.sdc`` with
                    ``constraints/verdict_engine_interfaces.sdc``
=================== ========================================================

The Liberty models are written from constraints without a driving cell on
the clock port, so that the clock driver's delay is not counted into every
arc. Timing figures that involve the SRAM macros rest on their typical-only
views with a 10% derate, and are estimates.

2 Clocks and resets
===================

``clk`` enters at the centre of the north edge. The insertion delay to the
registers and macro clock pins is at most 350 ps at SS, so that the top can
balance the block with the execution clusters and the DMA engine. ``pclk``
enters on the south edge and is asynchronous to ``clk``. The ``pclk`` period
must be at least four ``clk`` periods, which the APB bridge's reset order
needs (specification section 8.3).

Both resets are asynchronous and active low, and each is synchronised inside
the block. At power-up both must be asserted for at least four cycles of
their own clocks. After that either may be asserted alone, with the results
given in the interface specification, section 4.3. ``test_mode`` holds both
synchronised resets inactive and must be 0 in functional use.

3 Ports and budgets
===================

Completion ports sit on the west edge, dispatch outputs on the east edge,
and APB, ``pclk``, ``presetn`` and scan on the south edge. Every port is
driven from or into a register through a port buffer. The budgets in the
interface specification, section 1.2, count from the mean clock arrival at
the block's registers, so the top's own paths get what remains of the period
after them.

4 Routing and power
===================

The block uses M1 to M7 for signals. Every fourth track of M6 and M7 is left
empty across the whole block, for top-level nets that cross it. The tracks
are those of the block's own track grid, starting from the track offsets in
``flow/settings.tcl``, and the LEF's obstructions on M6 and M7 leave them
free.

Power arrives on the M9 straps, which are the block's supply pins, and M8
carries the horizontal straps. The static IR drop limit of 2.5% of the supply
is divided between the block and the chip's grid above it, since their drops
add. The block's own share is the figure that sign-off measures from its M9
pins down, given in the README, and the chip grid must hold its own drop to
what remains of the 2.5%.

5 Scan
======

The block has 32 scan chains from ``scan_in[i]`` to ``scan_out[i]``, stitched
by location, each of at most 400 flops. Chain 31 holds the ``pclk``
registers, and the others the ``clk`` registers. Every chain inverts along
its SDFH flops, and ``build/flow/scan_chains.txt`` gives each chain's length
and the parity of its inversion. Shift runs at 100 MHz with ``test_mode`` at
1 and ``scan_en`` at 1. Clock gates are opened by ``scan_en``.

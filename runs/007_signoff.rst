.. ----------------------------------------------------------------------------
.. 007_signoff.rst  Full sign-off of the routed block
.. ----------------------------------------------------------------------------

==============================
007 Full sign-off, first pass
==============================

Stage: the whole sign-off (``signoff run signoff/verdict_engine.toml
--record``) on the routed layout of commit fab3ae5, whose layout inputs equal
those of run 006 (commit 7adaf51), followed by ``make checks`` on the same
layout.

Result
======

The run ended ``SIGNOFF PASS`` in 22 minutes at 12 cores. The verdict lines of
its report are::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 58 s
    PASS  placement    4 of 4 items passed, 68 s
    PASS  structure    7 of 7 items passed, 72 s
    PASS  design       14 of 14 items passed, 86 s
    PASS  grid         7 of 7 items passed, 130 s
    PASS  bench        15 of 15 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 146 s
    PASS  coverage     3 of 3 items passed, 165 s
    PASS  crossings    8 of 8 items passed, 179 s
    PASS  rtl          6 of 6 items passed, 261 s
    PASS  parasitics   3 of 3 items passed, 281 s
    PASS  electrical   19 of 19 items passed, 281 s
    PASS  slack        36 of 36 items passed, 288 s
    PASS  corners      11 of 11 items passed, 292 s
    PASS  lvs          7 of 7 items passed, 338 s
    PASS  macros       15 of 15 items passed, 344 s
    PASS  routing      6 of 6 items passed, 597 s
    PASS  power        4 of 4 items passed, 712 s
    PASS  gatesim      22 of 22 items passed, 736 s
    PASS  drc          3 of 3 items passed, 924 s
    PASS  ir           2 of 2 items passed, 945 s
    PASS  mutants      2 of 2 items passed, 966 s
    PASS  exceptions   3 of 3 items passed, 1314 s
    PASS  clocks       16 of 16 items passed, 1314 s
    PASS  constrained  19 of 19 items passed, 1314 s
    PASS  sdc          21 of 21 items passed, 1316 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS verdict_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed all nine, with two figures reported only::

    rule_clock_layers: PASS 0 shapes off M6/M7 on 337 trunk nets
    rule_padding: PASS 0 neighbours closer than 1 site to a padded cell (18508 cells)
    rule_reserved_tracks: PASS 0 shapes on 517 reserved M6 and 724 reserved M7 tracks
    slvt_share: PASS 2.2% of 48892 logic cells are SLVT, limit 32%
    utilisation: REPORT 58.52% of the 23816 um2 core, floorplan target 52%
    clock_insertion: PASS 280.6 ps latest arrival at SS over 8151 register and 14 macro clock pins
    clock_skew: PASS 48.5 ps between late arrivals, limit 80 ps (86.8 ps from the earliest early arrival)
    port_arrival: REPORT 21.2 ps worst of 983 port registers from the mean arrival 238.9 ps
    scan_chains: PASS 32 chains of 91 to 263 flops, limit 400
    scan_shift: PASS 32 of 32 chains return the pattern, 0 of 3386 bits wrong or unknown
    reset_x: PASS 0 unknown of 5438 samples of the ten control outputs

Figures
=======

The main figures of the run are below.

=============================  ===================
Figure                         Value
=============================  ===================
Setup slack, func SS           +54.1 ps
Hold slack, func FF            +9.6 ps
Hold slack, func SS            +36.4 ps
Setup slack, shift SS          +716.7 ps
Mean clock arrival, clk SS     239.0 ps
Clock skew (sign-off)          39.0 ps
Port registers from mean       23.0 ps
Clock slew at TT               31.4 ps
IR drop                        1.18% (8.2 mV)
Power, workload run            76.6 mW
Utilisation                    58.5%
Placed cells                   48,892
Router violations              0
Line and branch coverage       99.6% and 98.6%
Mutants caught                 29 of 30, 19 of 20
=============================  ===================

Notes
=====

The skew figure of the own check is the spread of late arrivals. Measured
from the earliest early arrival, which adds the 5% derates of both ends, it
is 86.8 ps. The specification's limit is read as the spread of arrivals at
one corner, as sign-off reads it.

Sign-off notes that paths through the macros rest on their typical-only
views, that one set of RC rules serves the slow and the fast corner, that the
kit has no antenna rules and no LVS deck (the GDS's wires were traced to the
cells' pins), and that the macros are black boxes in LVS. The power run fed
the grid at every M9 pin shape, since the block is fed at its M9 pins. The
16,622 DRC markers in rules that a stock block also breaks are counted by the
deck and not judged.

The specification's limits give 100,000 planned cells, while the requirements
plan about 50,000. The size check measured 29,669 logic cells.

.. ----------------------------------------------------------------------------
.. 008_release.rst  The whole build and sign-off from a clean checkout
.. ----------------------------------------------------------------------------

=================================================
008 Build and sign-off from a clean checkout
=================================================

Stage: ``make signoff`` in a fresh clone of commit 7fad052, with an empty
``HOME`` and an empty ``build`` folder, at 8 threads for the layout stages.
The target builds every stage from the RTL to the GDS and the hand-off views,
runs the project's own checks and then the whole sign-off. The layout inputs
equal those of runs 006 and 007.

Result
======

The target ended ``SIGNOFF PASS`` in 11 minutes 17 seconds of wall time, of
which the stages from synthesis to the views took about one minute by their
logs' times and the checks and the sign-off the rest. The stages gave the same
figures as run 007: the flow's final slack of +48.7 ps at SS, +11.3 ps of hold
at FF and 6,946.7 um2 of cell area. The verdict lines of the sign-off report
are::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  placement    4 of 4 items passed, 31 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  grid         7 of 7 items passed, 49 s
    PASS  design       14 of 14 items passed, 55 s
    PASS  bench        15 of 15 items passed, 61 s
    PASS  coverage     3 of 3 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 83 s
    PASS  crossings    8 of 8 items passed, 87 s
    PASS  parasitics   3 of 3 items passed, 132 s
    PASS  electrical   19 of 19 items passed, 134 s
    PASS  slack        36 of 36 items passed, 135 s
    PASS  corners      11 of 11 items passed, 136 s
    PASS  lvs          7 of 7 items passed, 159 s
    PASS  macros       15 of 15 items passed, 183 s
    PASS  rtl          6 of 6 items passed, 236 s
    PASS  routing      6 of 6 items passed, 252 s
    PASS  gatesim      22 of 22 items passed, 288 s
    PASS  drc          3 of 3 items passed, 328 s
    PASS  power        4 of 4 items passed, 328 s
    PASS  mutants      2 of 2 items passed, 348 s
    PASS  ir           2 of 2 items passed, 409 s
    PASS  constrained  19 of 19 items passed, 526 s
    PASS  clocks       16 of 16 items passed, 526 s
    PASS  exceptions   3 of 3 items passed, 527 s
    PASS  sdc          21 of 21 items passed, 527 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS verdict_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check, not applicable in run 007, compared this run's figures
with those recorded in ``signoff.csv`` and passed. Sign-off's figures equal
run 007's: setup +54.1 ps, hold +9.6 ps, mean clock arrival 239.0 ps, skew
39.0 ps, port registers 23.0 ps from the mean, IR drop 1.18% (8.2 mV), power
76.6 mW, 988 verdicts per 1000 cycles and a latency of 10 cycles.

The project's own checks passed all nine::

    rule_clock_layers: PASS 0 shapes off M6/M7 on 337 trunk nets
    rule_padding: PASS 0 neighbours closer than 1 site to a padded cell (18508 cells)
    rule_reserved_tracks: PASS 0 shapes within a wire and its spacing of 517 reserved M6 and 724 reserved M7 tracks
    slvt_share: PASS 2.2% of 48892 logic cells are SLVT, limit 32%
    utilisation: REPORT 58.52% of the 23816 um2 core, floorplan target 52%, not held
    clock_insertion: PASS 273.1 ps latest arrival at SS over 8151 register and 14 macro clock pins of clk, limit 350 ps
    clock_skew: PASS 49.1 ps between late arrivals from 224.1 to 273.1 ps, limit 80 ps (86.0 ps from the earliest early arrival)
    port_arrival: REPORT 21.1 ps worst of 983 port registers from the mean arrival 231.9 ps, plan 30 ps
    scan_chains: PASS 32 chains of 91 to 263 flops, limit 400
    scan_shift: PASS 32 of 32 chains return the pattern after their recorded length and parity, 0 of 3386 bits wrong or unknown
    reset_x: PASS 0 unknown of 5438 samples of the ten control outputs through both resets, the sweep and traffic

Notes
=====

The clock check reads sign-off's slow-corner extraction where one exists and
extracts the routed wires itself otherwise. In a clean build the checks run
before sign-off, so this run used its own extraction, and read 273.1 ps of
insertion and 49.1 ps of skew; run 007, after sign-off, read sign-off's and
gave 280.6 ps and 48.5 ps. Both are within the limits of 350 ps and 80 ps.
The difference of 7.5 ps between the two extractions was not traced further.

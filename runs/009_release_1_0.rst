.. ----------------------------------------------------------------------------
.. 009_release_1_0.rst  Release 1.0 from a clean checkout
.. ----------------------------------------------------------------------------

=================================================
009 Release 1.0 from a clean checkout
=================================================

Stage: ``make signoff`` and then
``signoff run signoff/verdict_engine.toml --release`` in a fresh clone of
commit 6347d4b, with an empty ``HOME`` and an empty ``build`` folder, at 8
threads for the layout stages. The commit adds, against run 008, the clock
check with skew taken with OCV on sign-off's parasitics, the hand-off
extraction with via resistance, the abstract LEF with the reserved tracks
open, the standalone SDC, the scan-shift timing models, the two correlation
runs, the committed views and the specification's new limits (60,000 cells
and the die-area goal). The layout inputs equal those of runs 007 and 008.

Result
======

Both parts passed. The times of each part are given below, from the dates of
the files that each part wrote.

=========================================== ========
Part                                        Time
=========================================== ========
Synthesis to the routed layout and GDS      67 s
Views (SPEF, SDC, abstract, five models)    157 s
Sign-off                                    653 s
Own checks                                  78 s
Model correlation                           10 s
SDC correlation                             379 s
``make signoff`` in all                     1,345 s
Sign-off with ``--release``                 641 s
=========================================== ========

The verdict lines of the release run are given below. The lock check read
N/A, since the clone did not lie beside the specification's limits, and
run 011 repeated the release where it could compare them::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      8 of 8 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 29 s
    PASS  placement    4 of 4 items passed, 36 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  design       14 of 14 items passed, 59 s
    PASS  grid         7 of 7 items passed, 59 s
    PASS  bench        15 of 15 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 98 s
    PASS  coverage     3 of 3 items passed, 99 s
    PASS  macros       15 of 15 items passed, 105 s
    PASS  crossings    8 of 8 items passed, 116 s
    PASS  rtl          6 of 6 items passed, 142 s
    PASS  parasitics   3 of 3 items passed, 156 s
    PASS  electrical   19 of 19 items passed, 156 s
    PASS  slack        36 of 36 items passed, 161 s
    PASS  corners      11 of 11 items passed, 162 s
    PASS  lvs          7 of 7 items passed, 195 s
    PASS  routing      6 of 6 items passed, 265 s
    PASS  gatesim      22 of 22 items passed, 283 s
    PASS  drc          3 of 3 items passed, 373 s
    PASS  power        4 of 4 items passed, 385 s
    PASS  mutants      2 of 2 items passed, 387 s
    PASS  ir           2 of 2 items passed, 475 s
    PASS  clocks       16 of 16 items passed, 635 s
    PASS  constrained  19 of 19 items passed, 635 s
    PASS  exceptions   3 of 3 items passed, 635 s
    PASS  sdc          21 of 21 items passed, 636 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS verdict_engine: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The sign-off of ``make signoff`` gave the same 29 passes. The ``rebuilt``
check compared the eight committed views with those of the run and found
them equal. The three goals passed: 988 verdicts per 1000 cycles, a latency
of 10 cycles and a die of 24,497 um2 against 24,498. The lock check had
nothing to compare in the clone, which lies outside the project's usual
place. In the working tree, with the limits in place, the same layout's
sign-off passed 30 checks, the lock check among them.

Figures
=======

The table gives the figures against the README's, which came from the same
layout in the working tree. Nothing moved, so ``runs/signoff.csv`` was not
renewed.

================================= ================= =================
Figure                            README            Run 009
================================= ================= =================
Setup slack at SS, func           +54.1 ps          +54.1 ps
Hold slack at FF                  +9.6 ps           +9.6 ps
Setup slack at SS, shift          +716.7 ps         +716.7 ps
Mean clock arrival (sign-off)     239.0 ps          239.0 ps
Skew (sign-off, late arrivals)    39.0 ps           39.0 ps
Port registers from the mean      23.0 ps           23.0 ps
IR drop, worst rail               1.18% (8.2 mV)    1.18% (8.2 mV)
Power                             76.6 mW           76.6 mW
Clock insertion, own check        280.6 ps          280.6 ps
Skew with OCV, own check          77.8 ps           77.8 ps
Synthesised cells                 30,382            30,382
Die area                          24,497 um2        24,497 um2
================================= ================= =================

The own checks passed all ten, and their lines are kept in
``runs/hand_off_rules.txt``. The two clock lines were::

    clock_insertion: PASS 280.6 ps latest arrival at SS over 8151 register and 14 macro clock pins of clk, limit 350 ps
    clock_skew: PASS 77.8 ps with OCV, late u_record_store.g_bank[1].address[1]$_DFF_P_/CLK against early u_map_lookup.u_cpu_map.u_macro/clk, common-path credit 9.1 ps at clkbuf_0_clk/Y, limit 80 ps (48.5 ps between late arrivals from 232.1 to 280.6 ps)

The correlation runs ended::

    model_correlation: PASS 5 models within 2.0 ps of the flat block
    sdc_correlation: PASS, 4 modes and corners compared, 0 failures

Clock findings
==============

Run 008 read 273.1 ps of insertion on the check's own extraction and 280.6 ps
on sign-off's for the same layout (C-2). Neither the kit's technology LEF nor
its extraction rules give a via any resistance, and sign-off sets the ohms of
each cut layer before it extracts. With the same cut resistances, the
project's extraction of the final DEF equals sign-off's SPEF line for line
below the header, and the clock check now reads sign-off's SPEF alone. The
router's own extraction ignores cut resistances set on the database, and
read 279.9 ps. The hand-off SPEF is therefore extracted by openroad.

The skew between late arrivals, 48.5 ps, leaves out both derates (C-1).
Taken with OCV, the worst pair of the 8,165 ``clk`` sinks is the late arrival
at a record-bank address register (280.6 ps) against the early arrival at
the CPU map macro's clock pin (193.8 ps), less 9.1 ps of common-path credit
at the root buffer, so 77.8 ps. The macro's clock pin arrives 26 ps before
the mean, and the pair shares only the root buffer. The figure is within the 80 ps limit, so the tree was
not changed. A brute-force pass over the 600 latest and 600 earliest sinks
found the same pair and figure.

Not checked
===========

A top-level route across the block was tried only with hand-written route
guides, in a scratch top with one crossing net on M6. The detailed router
crossed on a reserved track with no violation once the obstructions carried
the spacing rule of one wire, and with two spacing violations without it. A
global router did not take the openings as capacity in that scratch top, so
a top routed with global routing may need its own setup.

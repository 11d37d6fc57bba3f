.. ----------------------------------------------------------------------------
.. 016_release_1_2_clean.rst  Release 1.2 from a clean checkout of 16a5b91
.. ----------------------------------------------------------------------------

=================================================
016 Release 1.2 from a clean checkout of 16a5b91
=================================================

Stage: ``make signoff``, which builds and signs off releases 1.0, 1.1 and
1.2, then ``signoff run signoff/verdict_engine.toml --release``,
``signoff run signoff/verdict_engine_1_1.toml --release`` and ``signoff run
signoff/verdict_engine_1100.toml --release``, each with its own ``--out``,
in a fresh clone of commit 16a5b91, the release commit of 1.2, with an empty
``HOME`` and an empty ``build`` folder, at 8 threads for the layout stages.
The clone lay beside the specification's limits, so the lock check compared
them. The release runs of 1.0 and 1.1 ran beside ``make signoff`` while it
built release 1.1 and the grade, and CI ran from a second clone (commit
e482b4d, which changes only documents) during the first half hour.

CI
==

``.ci/run``, which calls ``make test``, passed in 1,087 s with an empty
``HOME``, beside the release run. Release 1.1's CI took 510 s; the grade's
part (its lock, design and bench checks, its flow through placement with
the floorplan check, and its early sign-off) took 345 s when run alone in
the working tree, also beside other runs.

Result
======

Every part passed. Times are taken from the dates of the files that each
part wrote; the machine was shared as said above, so they are longer than
a run alone would take.

=========================================== ========== ========== ==========
Part                                        1.0        1.1        1.2
=========================================== ========== ========== ==========
Synthesis                                   11 s       9 s        13 s
Layout to the GDS (1.1: the gate patch)     117 s      26 s       168 s
Views (SPEF, SDC, abstract, five models)    341 s      234 s      290 s
Sign-off                                    1,360 s    1,028 s    1,710 s
Own checks                                  131 s      143 s      177 s
Correlations and path reports               717 s      872 s      1,009 s
``make signoff`` in all                     8,356 s
Sign-off with ``--release``                 1,253 s    1,757 s    1,254 s
=========================================== ========== ========== ==========

The verdict lines of ``make signoff`` and of each release run were::

    SIGNOFF PASS verdict_engine: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS verdict_engine-1_1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS verdict_engine_1100: 31 passed; not applicable: antenna, levels, faults

The grade's release run passed the lock, rebuilt, frozen, goals and record
checks among its 31::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      8 of 8 items passed, 9 s
    PASS  frozen       4 of 4 items passed, 345 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

The final DEF of each release, release 1.1's patched DEF and the grade's
synthesised netlist are byte for byte those of the working tree, which run
015 signed off. The grade's five timing models and two SDC files equal those
under ``views/release_1_2/``, its abstract equals release 1.0's under
``views/``, and its own checks' figure lines equal run 015's
(``runs/hand_off_rules_1_2.txt``). The 11 own checks passed on the grade's
layout, the reference arrival's bad case failed as it must, the floorplan
check passed, both correlation runs passed, and the work list and the
statistics paths were those of run 015. Releases 1.0 and 1.1 passed their
ten own checks and both correlations, and release 1.1's map read paths ran.

The figures of run 015 therefore stand for release 1.2, those of run 012
for release 1.1 and those of run 009 for release 1.0.

Not checked
===========

A top-level route across the reserved tracks was not tried on the grade's
layout, as on the earlier releases. The grade was not timed flat inside a
top balanced to release 1.0; its port registers' offset from 238.9 ps is
the clock check's figure.

.. ----------------------------------------------------------------------------
.. 011_release_1_1.rst  Release 1.1 from a clean checkout
.. ----------------------------------------------------------------------------

=================================================
011 Release 1.1 from a clean checkout
=================================================

Stage: ``make signoff``, then
``signoff run signoff/verdict_engine.toml --release`` and
``signoff run signoff/verdict_engine_1_1.toml --release``, in a fresh clone
of commit 4e21683, then the release commit of 1.1 (re-cut as 0d22e43 and
built again in run 013), with an empty ``HOME`` and an empty ``build``
folder, at 8 threads for the layout stages. The clone lay beside the specification's
limits, so the lock check compared them. ``make signoff`` built and signed
off release 1.0 and then release 1.1 on its gate patch. CI (``make test``)
ran from a second clone of the same commit at the same time, and passed in
649 s.

Result
======

Every part passed. The times are taken from the dates of the files that
each part wrote. Sign-off took longer than in run 009, since CI shared the
machine.

=========================================== ========== ==========
Part                                        1.0        1.1
=========================================== ========== ==========
Synthesis                                   5 s        5 s
Layout to the GDS (1.1: the gate patch)     68 s       17 s
Views (SPEF, SDC, abstract, five models)    187 s      164 s
Sign-off                                    770 s      669 s
Own checks                                  93 s       90 s
Model correlation                           14 s       21 s
SDC correlation                             453 s      447 s
``make signoff`` in all                     3,003 s
Sign-off with ``--release``                 701 s      629 s
=========================================== ========== ==========

The verdict lines of ``make signoff`` were::

    SIGNOFF PASS verdict_engine: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS verdict_engine-1_1: 31 passed; not applicable: antenna, levels, faults

Release 1.1's run passed the lock, frozen, goals and record checks among its
31::

    PASS  lock         1 of 1 items passed, 1 s
    PASS  rebuilt      8 of 8 items passed, 4 s
    PASS  equiv        6 of 6 items passed, 187 s
    PASS  frozen       6 of 6 items passed, 226 s
    PASS  bench        16 of 16 items passed, 97 s
    PASS  mutants      2 of 2 items passed, 450 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

The release runs ended::

    SIGNOFF PASS verdict_engine: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS verdict_engine-1_1: 31 passed; not applicable: antenna, levels, faults

The rebuilt layouts of both releases are byte for byte those of the working
tree (the same final DEF of each), and the views that the run built equal
the committed ones under ``views/`` and ``views/release_1_1/``. The figures
of run 010 therefore stand for release 1.1, and those of run 009 for
release 1.0.

================================= ================= =================
Figure                            Run 010           Run 011
================================= ================= =================
Setup slack at SS, func           +54.1 ps          +54.1 ps
Hold slack at FF                  +9.3 ps           +9.3 ps
Cells added, moved, rerouted nets 6, 0, 12          6, 0, 12
Clock insertion, own check        280.6 ps          280.6 ps
Skew with OCV, own check          77.8 ps           77.8 ps
IR drop, worst rail               1.18%             1.18%
Power                             76.6 mW           76.6 mW
Verdicts per 1000 cycles          988               988
Next-tag latency                  10 cycles         10 cycles
================================= ================= =================

The own checks passed all ten on each layout, and release 1.1's lines are
kept in ``runs/hand_off_rules_1_1.txt``. Both correlation runs passed on
each release's views::

    model_correlation: PASS 5 models within 2.0 ps of the flat block
    sdc_correlation: PASS, 4 modes and corners compared, 0 failures

Not checked
===========

A top-level route across the reserved tracks was not tried again on the
patched layout. The new and rerouted nets lie on M1 to M5, and the rule
check found the reserved M6 and M7 tracks empty as in release 1.0.

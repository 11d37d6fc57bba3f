.. ----------------------------------------------------------------------------
.. 013_release_1_1_clean.rst  Release 1.1 from a clean checkout of 0d22e43
.. ----------------------------------------------------------------------------

=================================================
013 Release 1.1 from a clean checkout of 0d22e43
=================================================

Stage: ``make signoff``, then
``signoff run signoff/verdict_engine.toml --release`` and
``signoff run signoff/verdict_engine_1_1.toml --release``, in a fresh clone
of commit 0d22e43, the release commit of 1.1, with an empty ``HOME`` and an
empty ``build`` folder, at 8 threads for the layout stages. The clone lay
beside the specification's limits, so the lock check compared them. CI
(``.ci/run``, which calls ``make test``) ran from a second clone of the same
commit at the same time, with an empty ``HOME``, and passed in 510 s.

Result
======

Every part passed. The times are taken from the dates of the files that
each part wrote, while CI shared the machine for the first nine minutes.

=========================================== ========== ==========
Part                                        1.0        1.1
=========================================== ========== ==========
Synthesis                                   5 s        6 s
Layout to the GDS (1.1: the gate patch)     49 s       16 s
Views (SPEF, SDC, abstract, five models)    153 s      156 s
Sign-off                                    600 s      632 s
Own checks                                  75 s       88 s
Both correlations (1.1: and map read paths) 413 s      480 s
``make signoff`` in all                     2,673 s
Sign-off with ``--release``                 602 s      563 s
=========================================== ========== ==========

The verdict lines of ``make signoff`` and of the release runs were::

    SIGNOFF PASS verdict_engine: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS verdict_engine-1_1: 31 passed; not applicable: antenna, levels, faults

Release 1.1's release run passed the lock, frozen, goals and record checks
among its 31::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 3 s
    PASS  bench        16 of 16 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 137 s
    PASS  frozen       6 of 6 items passed, 167 s
    PASS  mutants      2 of 2 items passed, 339 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

The final DEF of each release and the netlist of release 1.1 are byte for
byte those of run 012. The five timing models and two SDC files of release
1.1 equal those under ``views/release_1_1/``, and its abstract equals
release 1.0's under ``views/``. The own checks passed all ten on each
layout, both correlation runs passed on each release's views, and the map
read paths were those of run 012::

    map_read_paths: 1.0 host FIFO, no path
    map_read_paths: 1.0 cpu FIFO, slack 258.6 ps at u_action_dispatch.u_cpu_fifo.ring_entry[2].u_entry_gate.u_icg/ENA
    map_read_paths: 1.1 host FIFO, slack 255.0 ps at u_action_dispatch.u_host_fifo.ring_entry[4].u_entry_gate.u_icg/ENA
    map_read_paths: 1.1 cpu FIFO, slack 174.1 ps at u_action_dispatch.u_cpu_fifo.ring_entry[2].u_entry_gate.u_icg/ENA

The figures of run 012 therefore stand for release 1.1, and those of run
009 for release 1.0. ``runs/hand_off_rules_1_1.txt`` was written again by
``make eco-rule-results`` in the clone, and differs from run 011's only in
the commit that it names.

Not checked
===========

As in run 011, a top-level route across the reserved tracks was not tried
on the patched layout.

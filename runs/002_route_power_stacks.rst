.. ----------------------------------------------------------------------------
.. 002_route_power_stacks.rst  Power via stacks made clean for the router
.. ----------------------------------------------------------------------------

==========================================
002 Power via stacks clean for the router
==========================================

Stage: detailed route (``make route``).

Cause
=====

The first detailed route ended with 159,156 violations, all but a few hundred
on the supply nets, which the router checks as fixed wires. The floorplan's
via stacks were single vias from the rail to M9. Every pad between M3 and M8
was under its layer's minimum area, each stack put a V8 cut and an M8 pad
between the M8 straps, and stacks of neighbouring rails landed on the same or
adjacent M6 tracks.

Lines from the router's summary::

    Min Area     M3 19421  M4 19421  M5 14881  M6 31763  M7 31763  M8 26220
    Cut Spacing  V8 9088   Cut Short V8 2732   Metal Spacing M8 923   Min Step M8 1992

Fix
===

Two changes to ``flow/pdn.tcl``, one run each.

1. A stack no longer rises to M9. It runs on M5 to a free M6 track inside the
   nearest M8 strap of its own net and ends in that strap, whose via arrays
   to M9 already exist. Each pad from M3 to M7 gets a patch along its layer
   that meets the minimum area.
2. All stacks that land in one M8 strap use one landing track, the free track
   nearest the strap's centre, and stacks that share a column and a landing
   share one M5 run and one set of upper cuts. The count fell from 31,763
   stacks to 6,790.

``scripts/check_floorplan.py`` allowed supply wire under M8 only within 1 um
stacks and no supply wire at all on M6 or M7. It now allows an M5 run of one
M8 strap pitch (3.4 um) and holds M6 and M7 supply shapes off the reserved
tracks, which is what the rule asks.

Before and after
================

The table below gives the router's count at the end of detailed route.

==============================  ==========  ===========  ============
Figure                          Stacks      Landing      One landing
                                to M9       in M8        per strap
==============================  ==========  ===========  ============
Violations, supply nets alone   158,842     8,282        0
Violations with signal nets     314         314          314
Via stacks                      31,763      31,763       6,790
==============================  ==========  ===========  ============

The estimated drop (12.2 mV on M9 against 17.5 mV) did not change, since the
stacks feed the same straps. The 314 left are the subject of run 003.

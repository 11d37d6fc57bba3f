.. ----------------------------------------------------------------------------
.. 006_route_clock_trunks.rst  Clock trunks kept on M6 and M7
.. ----------------------------------------------------------------------------

==================================
006 Clock trunks on M6 and M7
==================================

Stage: global and detailed route, judged by the project's rule check on the
final DEF (``make check-rules``).

Cause
=====

The layer range given with ``set_routing_layers -clock`` covers only clock
nets that reach no register clock pin, and the router counts a clock gate's
clock pin as one. The 160 nets from the tree into the clock gates, and the
nets from each gate to the root buffer of its own subtree, were routed on
the signal layers. The rule check counts every net of a tree that reaches no
flop or macro clock pin as trunk::

    rule_clock_layers: FAIL 371 shapes off M6/M7 on 337 trunk nets (420.12 um of wire)
    rule_clock_layers: clknet_0__09057_ has wire on M4 at (175.677 67.824) to (180.021 67.848)

Fix
===

``flow/global_route.tcl`` finds the same trunk nets, following each clock
from its port through buffers, inverters and clock gates, and keeps them on
M6 and M7 through ``keep_nets_on_layers`` in ``tools/layout_hooks.tcl``.
Pin access may leave the range, and the check allows it within 1 um of the
pin's cell.

Before and after
================

The table below compares the final layouts.

=========================================  ==========  ============
Figure                                     Before      Trunks kept
=========================================  ==========  ============
Trunk shapes off M6/M7                     371         0
Trunk wire on M6/M7 (um)                   10,376      11,247
Pin access below M6 within 1 um (um)       502         212
Routing violations                         0           0
Setup SS, func (ps, flow)                  +29.7       +48.7
Hold FF, func (ps, flow)                   +10.6       +11.3
=========================================  ==========  ============

The reserved-track and padding rules passed before and after.

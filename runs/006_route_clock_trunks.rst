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

Sign-off's groups on this layout passed: slack 36 of 36 items, clocks 16 of
16 and electrical 19 of 19, and routing, grid, IR, DRC and LVS. Its figures
are setup +54.1 ps (SS, func, from the packet counter macro's read data into
``u_statistics.packets_last``), hold +9.6 ps (FF, from ``scan_in[1]`` to an
SI pin), a mean clock arrival of 239 ps at SS, 39.0 ps of skew, port
registers within 23.0 ps of the mean, clock slew 31.4 ps at TT, static IR
drop 1.18% (8.2 mV) and no DRC marker beyond the 16,622 of the rules that
stock blocks break too. The drop was fed at all 183 M9 pin shapes of each
net, since the configuration names no bump positions.

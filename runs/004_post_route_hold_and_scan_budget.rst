.. ----------------------------------------------------------------------------
.. 004_post_route_hold_and_scan_budget.rst  Hold margin and the scan budget
.. ----------------------------------------------------------------------------

=====================================
004 Hold margin and the scan budget
=====================================

Stages: clock tree to detailed route, timed on extracted wires after routing.

Cause
=====

With a hold margin of 12 ps at the tree and at global route, hold at FF fell
from +12.1 ps on global-route wires to -2.7 ps on extracted ones. Raising the
margin to 25 ps then left setup 2.3 ps short at SS, on paths from ``scan_en``
alone::

    -2.3  scan_en (input port clocked by clk) -> u_init_sweep.sweep_index[7]$_DFFE_PP_
    -2.2  scan_en (input port clocked by clk) -> u_apb_registers.head_write_valid$_DFF_P_

The layout constraints leave ``scan_en`` free, so that repair pads the short
QN to SI paths that sign-off checks for hold in shift mode. They had also
given the scan ports the functional figure of 500 ps, which times the enable
at the core clock, although it changes only in shift mode at a tenth of it.

Fix
===

The hold margin is 25 ps. In ``constraints/verdict_engine_layout.sdc`` the
scan ports take the whole core period (a budget of 0). The functional and
shift constraints that sign-off reads are unchanged.

Before and after
================

The table below gives slack on extracted wires after detailed routing, in ps.

======================  ===========  ===========  =================
Figure                  Margin 12    Margin 25    Margin 25, scan 0
======================  ===========  ===========  =================
Setup SS                +11.8        -2.3         +34.9
Hold SS                 +12.7        +32.9        +27.6
Hold FF                 -2.7         +13.7        +11.7
Cells                   45,763       51,001       48,508
======================  ===========  ===========  =================

Sign-off's slack group on the last of these read setup +40.5 ps (SS, func)
and hold +10.5 ps (FF, from ``scan_in[7]`` to an SI pin), so the margin
survives sign-off with about 10 ps to spare.

.. ----------------------------------------------------------------------------
.. 000_trial_netlist.rst  First synthesis, window depth and placed timing
.. ----------------------------------------------------------------------------

=============================================
000 Trial netlist: cell count and placement
=============================================

Stages: synthesis (``make synth``) and placement (``make place``) of the
whole RTL, with scan flops, clock gates, 5% OCV and 30 ps of uncertainty,
ideal clocks at SS.

Cell count and window depth
===========================

The first synthesis of the full RTL at ``WINDOW_DEPTH`` 64 gave the counts
below.

===========================  ===============  ============
Figure                       First (04cf236)  292ccaa
===========================  ===============  ============
Cells                        28,373           30,532
Flops                        7,905            8,230
Buffers                      636              650
Inverters                    4,048            4,725
Clock gates                  162              162
SLVT share                   3.4%             3.1%
===========================  ===============  ============

The plan estimated about 50,000 cells. A depth of 64 is the largest the
specification allows, so ``WINDOW_DEPTH`` stays at 64 and the block is
smaller than planned. The standard-cell area is about 4,640 um2 against the
plan's 6,400 um2, so the core sized at 52% is 183.0 x 130.1 um rather than
194 x 139 um.

Placed timing
=============

Cause
-----

The first placement left three paths within 60 ps of the period. Each was a
long carry or priority chain that synthesis had built as a ripple because it
met the clock by a small margin::

    +44.2  u_intake.return_count[1] -> u_intake.check_row[20]           22 levels
    +55.5  u_reorder_tracker.g_head[4].head[1] -> head[15]              16-bit increment
    +45.1  u_statistics.write_from_bypass -> u_packets.u_macro/wdata_in[63]

Fix
---

Commit 292ccaa registers the return queue's room test from next-cycle counts,
keeps a registered occupied bit in each skid buffer, and decodes each port's
queue and bank and its duplicate compares beside the arbiter, so that the
grant only selects. Heads keep a one-hot bank beside the tag, so the
write-priority mask is two gates deep. The statistics add was left as it is,
since sign-off's slack on the routed block later showed 54 ps to spare on
every path (run 006).

Before and after
================

The table gives the placed worst setup slack at SS with ideal clocks.

=====================  ============  ===========
Figure                 04cf236       292ccaa
=====================  ============  ===========
Worst setup (ps)       +44.2         +45.1
TNS (ps)               0             0
Worst hold (ps)        not repaired  -6.7
Utilisation placed     54.2%         54.2%
=====================  ============  ===========

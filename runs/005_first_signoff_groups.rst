.. ----------------------------------------------------------------------------
.. 005_first_signoff_groups.rst  First sign-off groups on the routed block
.. ----------------------------------------------------------------------------

=========================================
005 First sign-off groups, port buffers
=========================================

Stage: the final layout (``make finish views``), judged by sign-off's slack,
clocks and electrical groups.

Cause
=====

The first judged layout (the last of run 004) met setup and hold at every
corner and in both modes, and its clocks passed. Electrical failed on one
item::

    port_buffers  fail  10 ports meet logic with no buffer or pad between:
                        apb_penable, apb_psel, cmp1_valid, cmp2_valid, cmp3_valid and 5 more

Synthesis and repair had left some inputs on a gate and some outputs driven
by a gate that also feeds logic inside the block (``cmp1_ready`` and
``host_valid``, for example).

Fix
===

``flow/repair_design.tcl`` puts a buffer on every input and output with
``buffer_ports`` before repair after global placement, so that every later
stage keeps it.

Before and after
================

The table below gives sign-off's figures for both layouts, func mode, in ps.

=================================  ==============  ===============
Figure                             Run 004 layout  Ports buffered
=================================  ==============  ===============
Setup SS                           +40.5           +36.5
Hold FF                            +10.5           +10.8
Mean clock arrival SS              239             237
Skew SS                            49.7            38.7
Worst port register from mean SS   25.0            22.6
Clock slew at TT                   30.2            31.0
port_buffers                       10 ports        0 ports
=================================  ==============  ===============

On the buffered layout the slack group passed 36 of 36 items, clocks 16 of
16 and electrical 19 of 19. Paths through the macros rest on their
typical-only views and are estimates.

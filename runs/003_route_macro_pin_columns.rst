.. ----------------------------------------------------------------------------
.. 003_route_macro_pin_columns.rst  M5 tracks over macro pin columns
.. ----------------------------------------------------------------------------

======================================
003 M5 tracks over macro pin columns
======================================

Stage: global and detailed route (``make route``).

Cause
=====

The last 314 violations (105 end-of-line, 105 spacing, 53 corner spacing,
51 end-of-line keep-out, all M4) lay along the east edge of the packet
counter macro, which stands in MY with its pins facing east. The router
dropped a VIA45 from the M5 track at x 146.940 um onto each pin. The pin is
0.024 um wide, the via's M4 pad 0.046 um, and the pad reached 1 nm past the
pin's inner edge, within corner spacing of the macro's VDD and VSS bars,
which stop 0.024 um inside the pins.

Lines from the router's report::

    Corner Spacing  srcs: net:_08809_ net:VDD
        bbox = (146.8940, 1.4640) - (146.9170, 1.4880) on Layer M4
    NEW M4 ( 146940 1452 ) VIA45

Tried first
===========

The macros were moved by less than one M5 pitch so that each pin column lay
on an M5 track. A via centred on the pin then reached 0.011 um past both pin
edges, and the count rose to 785, now also at the west-facing counter macro,
and the bank pairs lost their abutment. That change was taken back.

Fix
===

``flow/global_route.tcl`` blocks on M5, along each macro's pin edge, every M5
track whose via pad would cover the pin and reach past its inner edge. The
router then reaches those pins with M4 wires from outside the macro, as it
already did at the other macros. Twelve tracks are blocked, one for each
macro.

Before and after
================

=============================  ==========  ============  ==============
Figure                         No block    Macros moved  Tracks blocked
=============================  ==========  ============  ==============
Routing violations             314         785           0
Global route overflow          0           not read      0
=============================  ==========  ============  ==============

Global route ends with 5 gcell edges over the adjusted capacity (25% held
back on M2 to M7), each with free tracks, so no real overflow.

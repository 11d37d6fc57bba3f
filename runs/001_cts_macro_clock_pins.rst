.. ----------------------------------------------------------------------------
.. 001_cts_macro_clock_pins.rst  Macro clock pins on their own leaf buffers
.. ----------------------------------------------------------------------------

=========================================
001 Macro clock pins on leaf buffers
=========================================

Stage: clock tree (``make cts``), SS and FF loaded together.

Cause
=====

The tree builder gives macros a tree of their own, so the twelve macro clock
pins were taken off the clock net before the tree and joined to the nearest
free-running leaf net after it. The first run hung each pin directly on that
leaf. A macro clock pin is 25 fF in the macros' Liberty, about fifty flop clock
pins, and one leaf driver stood 41 um from bank 0. The leaves that took a
macro became the latest nets of the tree, and the macros were clocked up to
120 ps after the flop mean.

Lines from the first run's arrival list at SS (ps)::

    u_map_lookup.u_device_map.u_macro/clk                      370.6
    u_record_store.g_bank[0].u_record_bank.g_rows_256.u_macro  366.5
    u_record_store.bank_enable[3]$_DFF_P_/CLK                  337.3
    flops 210 to 260 ps for 8,100 of 8,139

Fix
===

Each macro clock pin gets a leaf buffer of its own (``BUFx12f``), placed
outside the macro's halo beside the pin and fed from the net that feeds the
nearest free-running leaf buffer. The macro then sits at the same depth as
the flops, and no flop leaf carries a macro's load.

Before and after
================

The table below compares the two runs at SS after the tree, before repair.

=====================================  ============  ==========
Figure                                 Hung on leaf  Own buffer
=====================================  ============  ==========
Insertion, latest flop (ps)            337           274
Skew over flops (ps)                   117           52
Worst macro clock pin from mean (ps)   +123          +23
Worst port register from mean (ps)     42            22
=====================================  ============  ==========

The first run's report counted the macro pins among the flops, so its own
figures read 371 and 151 ps; the flop figures above are taken from its arrival
list without the macros.

.. ----------------------------------------------------------------------------
.. 028_release_1_7_signoff.rst  Layout and sign-off of the head-load repair
.. ----------------------------------------------------------------------------

==============================================================
028 Layout and sign-off of the repair at the flush's head load
==============================================================

Stage: ``make hl-source hl-synth`` on release 1.6's sources with the repair's
RTL patch, ``make hl-finish hl-views hl-release-views``, ``make
signoff-1-7`` on that layout with release 1.6's bench, then, with the model
and bench patches, ``make hl-bench-before hl-bench-seeds hl-bench-w32`` and
``signoff run signoff/verdict_engine_1_7.toml --record``, at 8 threads a
tool and 4 for the bench runs. The flow files are those of commit 172ffd7.

The fault
=========

The new test ``flush_load`` was first run on release 1.6's RTL with the
bench patch applied (``make hl-bench-before``). At both depths the late
verdict granted at offset 16 of the sweep, the cycle of the head load, was
stored against the old head and left under a tag of the new window:

.. code-block:: text

   BENCH FAIL output 1: handle 01001a16 left as queue 5 tag 2200, but was sent as queue 5 tag 2136
   BENCH FAIL output 1: handle 0100140e left as queue 5 tag 1144, but was sent as queue 5 tag 1112

Cause and fix
=============

The check stage of release 1.6 classified a verdict by the row and head
registered in the arbitrate stage, but read the queue's enable and flushing
bit in its own cycle. The head load clears the flushing bit on the edge at
which it loads the head and clears the row, so a verdict arbitrated in that
cycle met the old head and its empty slot as a verdict of an enabled queue.
It was accepted and written into the cleared row. The check stage now takes
the enable term in the arbitrate cycle with the row and the head
(``eco/1_7_rtl.patch``), so that verdict counts as disabled. The other terms
of the check stage were read for the same mix and refer to the arbitrate
cycle already.

With the repair ``flush_load`` passes at both depths. Offsets 8 to 16 were
returned and offsets from 17 on were duplicates, in both sweeps and with
seeds 1 to 3. ``flush_copies`` failed at a depth of 32 on release 1.6's
bench and on the new one alike (``BENCH FAIL STATUS 00000001 after the
copies were taken, expected FLUSH_BUSY``), because its reads assumed the
flush of a 64-entry window. The bench patch holds buffer free low across
that read and scales the ``pclk`` period to the depth for the two length
measurements, and it then passed at both depths.

Layout
======

The layout ran release 1.6's stages unchanged on the repaired netlist
(30,031 cells, 30,133 in release 1.6) and was signed off as built. The table
gives its figures beside release 1.6's.

=========================== ================== ==================
Figure                      Release 1.6 (026)  Release 1.7 (028)
=========================== ================== ==================
Setup at SS                 +43.8 ps           +32.3 ps
Hold at FF, SS              +11.6 ps, +38.1 ps +13.4 ps, +35.6 ps
Skew with OCV               72.6 ps            74.2 ps
Port registers from 238.9   +10.6 ps           +18.0 ps
Spare flops behind a gate   64                 43
Placed cells                49,900             51,719
Hold buffers                9,176              10,534
Power at the workload       47.66 mW           47.70 mW
=========================== ================== ==================

The layout takes 1,358 more hold buffers than release 1.6's on the same die
with the same stages. The cause was not traced, and every hold, area and
power target is met.

Sign-off
========

The ``--record`` run ended ``SIGNOFF PASS verdict_engine_spares-1_7: 30
passed; not applicable: antenna, levels, faults, record`` and wrote its 16
figures to ``runs/signoff.csv``. ``frozen`` found release 1.4's ports,
pins, pin order and outline unchanged, ``rebuilt`` found the committed views
equal to those built and the abstract equal to release 1.0's, and ``equiv``
proved every register's next state. The figures:

.. code-block:: text

   setup/func/SS   0.032344 ns, u_intake.check_bank[7]$_DFF_P_/QN to u_reorder_tracker.g_head[26].head[15]$_DFFE_PP_/D
   hold/func/FF    0.013352 ns, scan_in[7] to u_action_dispatch.u_cpu_fifo.ring_entry[3].entry_data[69]$_DFF_P_/SI
   hold/func/SS    0.035575 ns
   setup/shift/SS  0.79343 ns
   drop/VSS        0.76071 % (at most 2.5), 5.33 mV
   lines           533 of 535 covered; branches 221 of 224
   mutants         29 of 30 caught; control 19 of 20
   power           47.7 mW on the run test=workload, mode func, corner TT

The project's checks passed (``runs/hand_off_rules_1_7.txt``):

.. code-block:: text

   clock_insertion: PASS 280.8 ps latest arrival at SS over 8258 register and 14 macro clock pins of clk, limit 350 ps (mean 243.8 ps ...)
   clock_skew: PASS 74.2 ps with OCV, late u_record_store.write_data[10]$_DFF_P_/CLK against early u_action_dispatch.decide_handle[23]$_DFF_P_/CLK, ... limit 80 ps
   port_reference: PASS +18.0 ps worst of 983 port registers from the reference arrival 238.9 ps, ... limit 30 ps
   spare_arrivals: PASS 104 spare flops from 224.3 to 252.8 ps, registers' window 219.5 to 257.0 ps (mean 243.8 ps), 0 outside

The floorplan check passed at 52.35% (55.08% placed), the five models lay
within 2.0 ps of the flat block, and the standalone SDC files matched the
constraints. The tight paths are +45.7 ps (statistics add), +229.5 ps (bank
read) and +65.5 ps (head select and release arbiter). The reference check,
the spare check and the arrival report each failed on their bad inputs.
``make hl-bench-seeds`` and ``make hl-bench-w32`` each passed 36 runs, with
33 traces matching the patched model, and ``make hl-bench-before`` saw the
flush run fail on release 1.6's RTL at both depths. The model's tests passed
(111).

Not checked
===========

The layout was not compared with release 1.6's beyond the ``frozen`` table
and the figures above. The extra hold buffers were counted but not traced to
their paths.

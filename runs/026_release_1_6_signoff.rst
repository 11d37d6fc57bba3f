.. ----------------------------------------------------------------------------
.. 026_release_1_6_signoff.rst  Layout and sign-off of the repair
.. ----------------------------------------------------------------------------

===========================================================
026 Layout and sign-off of the APB bridge and flush repair
===========================================================

Stage: ``make rp-source rp-synth`` on release 1.5's sources with the three
patches of release 1.6, ``make rp-finish rp-views rp-release-views``, then
``signoff run signoff/verdict_engine_1_6.toml`` on each trial layout and
``--record`` on the chosen one, the project's checks, their bad cases, the
floorplan check, both correlations, the tight paths, the spare flops'
arrivals, the rule results, the spare map and the seed runs of the bench,
at 8 threads. Trials 1 to 4 ran the flow files of the working tree between
commits 6aaddb7 and 53a2822 with the trial's tree stage; trial 5 is commit
53a2822.

The faults
==========

The new bench tests were first run on release 1.5's RTL with the patch
applied to its bench. ``apb_abandon`` failed at every ratio, for example:

.. code-block:: text

   BENCH FAIL pclk 10.0 clk periods, presetn low over edge 3 of a waiting read, read started as presetn rose: read a5a5c3c3, PSLVERR 0, expected 00000002
   ... presetn pulse after edge 2 of a waiting read, write started as presetn rose: write not performed, entry 44000073, expected 44000079

The one-edge fault showed at edges 3 and 4 at ratios 10 and 12, 4 and 5 at
ratios 5, 6.5 and 8, and 5 and 6 at ratio 4; a pulse between edges failed
after edge 2 and in every later gap. ``flush_copies`` failed with ``handle
01000001 left, but it was discarded or reset`` for each copy taken during
the flush. The patched model's trace check rejected release 1.5's traces
(``free handle 01000001: sent 2, model 1``). With the repair, all twelve runs
pass, and the repaired RTL passed release 1.5's bench unchanged before the
new tests were added.

Cause and fix
=============

Spare flops just outside the window. Trial 1 ran release 1.4's tree stage
unchanged. Sign-off passed every check but ``record``, and the spare
arrival report failed:

.. code-block:: text

   spare_arrivals: FAIL 104 spare flops from 232.9 to 257.7 ps, registers' window 226.1 to 257.5 ps (mean 239.4 ps), 3 outside

The tree stage had held the flops to the registers' window of its own
estimate, 223.5 to 270.7 ps, whose late end lay 13 ps past the routed one,
and the three flops hung on late free-running leaves (262.3 ps estimated,
257.7 ps routed). The release's tree stage now moves a spare flop outside a
band around the registers' mean to a leaf inside it. With a band of -12 to
+10 ps held as a bar (trial 2), the stage stopped on four flops with no leaf
inside it in reach. Held as a preference, with the registers' window still
the bar, the band left 73 flops behind clock gates, and -12 to +13 ps
(trial 3) left 62.

Undecided spare flop. Trial 3's sign-off failed ``equiv``: ``1 of 8314
registers' next states are undecided: spare_g09_flop_1``. The flop had moved
to a leaf behind ``u_apb_registers.u_response_gate``, whose enable is the
bridge's response alone and leaves out the core reset, so the flop kept an
unknown value through reset. The leaves behind the bridge's access and
response gates now take no spare flop.

Spare check and one flop pair. Trial 4 passed sign-off but two checks:
``spares_flops`` reported four spare flops' ``SE`` as not driven from
``scan_en``, because the repair stage had put a ``CKINVDCx16`` on the scan
enable tree and the check took only ``INV`` masters as inverters; the check
now takes the kit's clock inverters as inverters. The arrival report found
``spare_g34_flop_0`` and ``_1`` at 255.3 ps against a window that ended at
255.2 ps; they had found no leaf in the band. A flop with no leaf in the
band now moves to the leaf in reach nearest the mean when that brings it at
least 2 ps closer. Trial 5 put the pair on a gated leaf at 252.5 ps
estimated.

The table gives each trial's figures at sign-off and the checks that it
failed.

=============== =========== ======== ======== =========== ===== =====================
Trial           Setup at SS Hold FF  Skew OCV Spare flops Gated Failed
=============== =========== ======== ======== =========== ===== =====================
1 release 1.4's +39.2 ps    +12.2 ps 72.3 ps  3 outside   46    spare arrivals
2 band -12/+10  --          --       --       --          73    not signed off
3 band -12/+13  +38.5 ps    +13.2 ps --       --          62    ``equiv``
4 bridge gates  +27.0 ps    +16.3 ps 74.3 ps  2 outside   62    spare check, arrivals
5 nearest leaf  +43.8 ps    +11.6 ps 72.6 ps  0 outside   64    none
=============== =========== ======== ======== =========== ===== =====================

Sign-off
========

Trial 5's ``--record`` run ended ``SIGNOFF PASS verdict_engine_spares-1_6:
30 passed; not applicable: antenna, levels, faults, record`` and wrote its
16 figures to ``runs/signoff.csv``. ``frozen`` found release 1.4's ports,
pins, pin order and outline unchanged, ``rebuilt`` found the committed views
equal to those built and the abstract equal to release 1.0's, and ``equiv``
proved every register's next state. The figures:

.. code-block:: text

   setup/func/SS   0.04376 ns, u_statistics.u_bytes.u_macro/rdata_out[0] to u_statistics.u_bytes.u_macro/wdata_in[36]
   hold/func/FF    0.011645 ns, scan_in[2] to u_reorder_tracker.g_row[6].row_bits[62]$_DFF_P_/SI
   hold/func/SS    0.038125 ns
   setup/shift/SS  0.7194 ns
   drop/VSS        0.76071 % (at most 2.5), 5.33 mV
   lines           532 of 534 covered; branches 221 of 224
   mutants         29 of 30 caught; control 19 of 20
   power           47.66 mW on the run test=workload, mode func, corner TT

The project's checks passed (``runs/hand_off_rules_1_6.txt``):

.. code-block:: text

   clock_insertion: PASS 289.3 ps latest arrival at SS over 8257 register and 14 macro clock pins of clk, limit 350 ps (mean 238.9 ps ...)
   clock_skew: PASS 72.6 ps with OCV, late u_map_lookup.u_device_map.u_macro/clk against early u_action_dispatch.u_cpu_fifo.ring_entry[0].entry_data[73]$_DFF_P_/CLK, ... limit 80 ps
   port_reference: PASS +10.6 ps worst of 983 port registers from the reference arrival 238.9 ps, ... limit 30 ps
   spares_flops: PASS 104 spare flops, D tied low, SE on scan_en, clock on a leaf of clk, output to the next scan input
   spare_arrivals: PASS 104 spare flops from 232.9 to 250.9 ps, registers' window 225.4 to 254.9 ps (mean 238.9 ps), 0 outside

The floorplan check passed at 52.40% (55.12% placed), the five models lay
within 2.0 ps of the flat block, and the standalone SDC files matched the
constraints in four modes and corners. The tight paths are +43.7 ps
(statistics add), +231.9 ps (bank read) and +72.7 ps (head select and
release arbiter). The reference check, the spare check and the arrival
report each failed on their bad inputs. ``make rp-bench-seeds`` passed 36
runs, with 33 traces matching the patched model.

Not checked
===========

The layout was not compared with release 1.5's beyond the ``frozen`` table
and the figures above. The access bound for accesses that start two to five
``pclk`` edges after ``presetn`` rises was measured once in a bench variant
that was not kept (up to 11 edges of the access phase, by the 14th edge
after ``presetn`` rises). Trial 2 was not signed off, and trial 3's skew
and arrivals were not checked after its ``equiv`` failure.

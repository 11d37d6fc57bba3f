.. ----------------------------------------------------------------------------
.. 024_release_1_5_signoff.rst  Metal-only change of the map ready bits
.. ----------------------------------------------------------------------------

=====================================================
024 Metal-only change of the map ready bits
=====================================================

Stage: ``make mr-source mr-synth`` on release 1.3's sources with the three
patches of release 1.5, ``make mr-edit mr-route mr-finish mr-views`` on
release 1.4's routed database, then ``signoff run
signoff/verdict_engine_1_5.toml --record``, the project's checks, the bad
cases, both correlations, the tight paths, the map read paths, the changed
paths, the spare flops' arrivals, the mask layers, the spare map and the
seed runs of the bench, at 8 threads.

Before the run, the goal ``nets_rerouted`` was set to 66, the change's own
count of 35 added nets and 31 of release 1.4's nets that it touches (a pin
moved on or off, or the tie net of a group that it takes), with an
allowance of 0: every other net is written as special wiring while the
changed nets are routed, so the router cannot take another net.

Cause and fix
=============

Error term. The first edit ORed the MAP_READY decode into the writable net
with the spare XOR, and that net also feeds the OR5 of ``mapped``. The read
path of every register then ran through the XOR, and the changed layout's
first timing gave -2.8 ps at ``response_data[2]``. The OA331 whose output is
the complement of the access error carried ``mapped`` on two pins, so the
decode now takes one of them without a gate, the XOR feeds only the pin
that carried the writable registers, and ``mapped`` is left alone. The
read-back of the two bits joins at the response registers' ``D`` pins,
gated by the access term, so it does not need ``mapped`` either.

Slew. ``decide_map_select``'s ``QN``, an x1 output, drove four new loads in
groups 47 and 20 and reached 175 ps of slew at SS against 150 ps. Group 20's
``BUFx4`` now repeats it, and the worst slew of the layout is 137.5 ps, at
``spare_g39_nand_0/A`` on the bit-0 repeater's net of 87 um.

Abstract. The first full sign-off failed ``rebuilt`` on the abstract: read
back from a DEF, the database takes its pins in the order of the DEF's PINS
section, which lists the supply pins first, while release 1.4's database
holds them last, and the abstract lists its pins in that order. The splice
now moves the supply pins to the end of the PINS section, and the abstract
equals release 1.0's again. The final DEF was the same byte for byte.

Bench. Two points of the core reset during a MAP_READY write, 24 and 32
cycles into the access, were added to ``ready_reset``, so that a write
performed before the reset is run as well as one that ends with
``PSLVERR``. The layout did not change, and the sign-off below was run
again on the new bench.

Change
======

The change takes 37 spare cells in groups 14, 39, 25, 47 and 20
(specification section 20.2) and moves 7 pins of release 1.4's cells. Each
stage took seconds: 2 s for the edit, 5 s for the routing session of the 66
nets (0 routing and 0 antenna violations), 9 s for the final database, and
3 min 47 s for the views. The splice compared the wiring of all 1,333 clock
nets with release 1.4's:

.. code-block:: text

   wiring: PASS 1333 clock nets, 0 with other wiring; 66 nets added, removed or rerouted in all

The 66 nets are exactly the change's own, so no net beyond them was
rerouted and no clock net is among them. ``runs/change_nets_1_5.txt`` gives
each with its length and layers: 451 um on the 35 new nets and 549 um on the
31 touched ones, whose wires were destroyed and routed again. The four
``BUFx4`` nets are 32 to 87 um, mostly on M5, and every other new net is at
most 18 um. These lines are from it:

.. code-block:: text

   map_ready0_buffered                  87.2    30  M2 0.0, M3 0.2, M4 16.8, M5 61.9, M6 8.1, M7 0.1
   map_ready1_buffered                  86.4    26  M2 0.0, M3 0.1, M4 11.1, M5 60.9, M6 14.3
   map_ready_write_buffered             71.1    35  M2 0.0, M3 0.4, M4 3.4, M5 61.8, M6 5.4
   map_ready_access_n_buffered          32.1    18  M2 0.4, M3 0.3, M4 5.6, M5 23.9, M6 1.9
   map_ready_response0                  17.8     9  M2 0.0, M3 0.2, M4 1.2, M5 16.3, M6 0.1
   total                              1000.0  1013  66 nets

Sign-off
========

``SIGNOFF PASS verdict_engine_spares-1_5: 30 passed``, with antenna, levels
and faults not applicable and ``record`` writing its 16 figures to
``runs/signoff.csv`` (14 min 30 s). ``frozen`` found 0 changes to the
ports, pins, pin order, outline, placement, clock tree, base layers, M8, M9
and V8, with ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` 0 and ``nets_rerouted`` 66. ``equiv`` proved 8,308 of
8,308 register next states, 362 outputs and 978 macro inputs of the changed
netlist equal to the patched RTL's synthesised netlist, the two taken spare
flops among them, and ``rtl`` the same against the RTL. ``bench`` passed
the twelve runs with 988 verdicts per 1,000 cycles and 10 cycles of
latency, ``gatesim`` the twelve on the synthesised netlist and on the changed
layout's netlist, each from four start states, ``coverage`` gave 530 of 532 lines and 221 of 224 branches, and
``mutants`` 29 of 30, with 19 of 20 in control logic and mutants 8 and 90
surviving as in release 1.4. The table gives the figures beside release
1.4's.

================================ ============================ ============================
Figure                           Release 1.4 (run 022)        Release 1.5
================================ ============================ ============================
Setup at SS, func                +36.4 ps                     +36.5 ps
Hold at SS, func and shift       +44.1 ps                     +44.1 ps
Hold at FF, func and shift       +15.6 ps                     +15.6 ps
Setup at SS, shift               +740.6 ps                    +740.5 ps
Clock insertion, latest at SS    285.0 ps                     285.0 ps
Skew with OCV                    78.1 ps                      78.1 ps
Port registers from 238.9 ps     +24.1 ps                     +24.1 ps
Port registers from own mean     23.4 ps                      23.2 ps (sign-off ``clocks``)
Spare flops, midway at SS        217.5 to 252.2 ps            217.5 to 252.3 ps
Placed cells                     50,325                       50,325
Synthesised cells, synth_cells   30,689                       30,759
Static IR drop                   0.76% (5.3 mV)               0.76% (5.3 mV)
Sign-off's ``power_mw``          47.665 mW                    47.693 mW
Worst slew at SS, limit 150 ps   --                           137.5 ps
Verdict                          SIGNOFF PASS                 SIGNOFF PASS
================================ ============================ ============================

The worst setup path is still the statistics add from the packet counter's
read data to its write data, and the worst hold path the chain link from
``spare_g49_flop_1``. The tight paths are +34.1 ps (statistics add),
+292.1 ps (bank read) and +60.4 ps (head select and arbiter loop). By ``make
power-table`` the change adds 0.03 mW, in the clock tree's share (1.89 to
1.91 mW) and the other logic's (3.63 to 3.66 mW).

Changed paths
=============

``make mr-change-paths`` times the paths through the drivers of the 66
nets and at the two taken flops' ``D`` pins, with sign-off's parasitics of
SS and of FF:

.. code-block:: text

   change_paths: slow setup through the change, slack 33.3 ps at u_apb_registers.response_data[1]$_DFF_P_/D
   change_paths: slow hold through the change, slack 96.5 ps at u_action_dispatch.decide_handle[9]$_DFF_P_/SI
   change_paths: slow setup at spare_g25_flop_1/D, slack 309.4 ps from u_core_reset_sync.q$_DFF_P_/QN
   change_paths: slow hold at spare_g25_flop_1/D, slack 109.8 ps from spare_g25_flop_1/QN
   change_paths: slow setup at spare_g47_flop_1/D, slack 307.8 ps from u_core_reset_sync.q$_DFF_P_/QN
   change_paths: slow hold at spare_g47_flop_1/D, slack 120.3 ps from spare_g47_flop_1/QN
   change_paths: fast hold through the change, slack 28.2 ps at u_map_lookup.u_cpu_map.u_macro/wd_in[0]
   change_paths: fast hold at spare_g25_flop_1/D, slack 45.9 ps from spare_g25_flop_1/QN
   change_paths: fast hold at spare_g47_flop_1/D, slack 51.3 ps from spare_g47_flop_1/QN

The worst setup path through the change is the read-back of bit 1, from the
address registers through the register read path and the new gates into
``response_data[1]``. The worst hold path through it at FF is a map write
data path that passes a touched net.

Map read paths
==============

``make mr-map-read-paths`` reports the map valid bits' paths at SS into each
output FIFO and the statistics unit, and every endpoint that they reach, on
release 1.4 and on the change, each with its sign-off parasitics.

=================== ================================= ===================================
Endpoints           Release 1.4                       Release 1.5
=================== ================================= ===================================
Free FIFO           no path                           +105.3 ps, ``ring_entry[3]`` gate enable
Host FIFO           +258.1 ps                         +258.1 ps
Transmit FIFO       +234.5 ps                         +199.8 ps
CPU FIFO            +200.0 ps                         +162.3 ps
Statistics          +412.7 ps, ``read_index[1]``      +319.4 ps, ``read_index[0]``
Endpoints reached   175                               191
=================== ================================= ===================================

The map read reaches the free FIFO's write logic and clock gate enables and
the statistics class bit 0 again (finding R-4), with +105.3 ps at worst. Its
depth into the host FIFO is unchanged. The transmit and CPU FIFOs lose 35 to
38 ps, since the redirect hit net now also drives the class term in group 47
and the free write in group 20.

Checks
======

The project's checks passed on the changed layout, and each bad case failed
as it must (the reference arrival, the spare check's two cases, the clock
wiring comparison and the mask layer comparison):

.. code-block:: text

   clock_skew: PASS 78.1 ps with OCV, late u_intake.g_skid[2].g_entry[1].word[7]$_DFF_P_/CLK against early u_action_dispatch.decide_handle[8]$_DFF_P_/CLK ...
   port_reference: PASS +24.1 ps worst of 983 port registers from the reference arrival 238.9 ps ...
   scan_shift: PASS 32 of 32 chains return the pattern after their recorded length and parity, 0 of 3378 bits wrong or unknown, limit 0
   spares_change: PASS 37 spare cells taken by the change, 121 pins as its record says, 7 pins of other cells moved
   spares_holds: PASS 832 spare cells and tie nets held
   mask_layers: PASS 46 layers compared, 13 mask layers differ (M1, M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5, V6); every layer below M1 and M8, V8, M9 kept

The five models lay within 2.0 ps of the flat block, and the standalone SDC
files matched the constraints in both modes at SS and FF. ``make
mr-bench-seeds`` passed the twelve runs at seeds 1 to 3, and the 33 traces
that the model can follow matched it. The mask layer list is
``runs/mask_layers_1_5.txt``, the spare map ``runs/spare_map_1_5.txt``, the
rule results ``runs/hand_off_rules_1_5.txt``, and ``runs/layout_1_5.png``
shows the taken spare cells outlined and the changed nets' wiring (``make
mr-picture``).

Not checked
===========

A scan shift with both bits set, followed by a core reset and traffic, was
not simulated at gate level; the equivalence proof holds the bits' next
state under a core reset, and the bench's reset tests show them reading 0.
The GDS was compared with release 1.4's layer by layer, not by a DRC of the
difference alone. The release record is run 025.

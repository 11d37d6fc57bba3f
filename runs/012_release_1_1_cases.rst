.. ----------------------------------------------------------------------------
.. 012_release_1_1_cases.rst  Release 1.1 cases, timing read and views
.. ----------------------------------------------------------------------------

=================================================
012 Release 1.1 cases, timing read and views
=================================================

Stage: ``make signoff-1-1`` in the working tree at commit 40035cd, at 8
threads, after ``make eco`` and ``make eco-release-views``. The run
completes release 1.1 (Verdict Engine Specification, section 15) in four
places that run 011 had left short.

Changes
=======

The design review of the change listed cases that it had found sound, with
no test or run named for each. Design Review Findings, section 1.6, now
gives each as an item (E-5 to E-12) with its reason and its cover. Two of
them had no directed test, and release 1.1's testbench patch adds one for
each:

* A host phase of ``backpressure``, in which host receive fills with misses
  of one map at a time while ``host_ready`` is low at twelve offsets, and at
  least eight host words must leave back to back when it rises (E-5, E-6).
* A case at the end of ``map_race``, in which one queue releases misses and
  PASS verdicts alternately in consecutive slots, in both orders, and its
  pass counter must gain exactly their packets and bytes (E-8).

The gate patch read its timing only after it had written the layout, and had
no step that stops it. ``flow/eco_1_1.tcl`` now reads the paths through the
new gates at both corners, in the layout constraints and in each mode,
before it writes anything, and stops on a slack under the margin (0 by
default), on a slew, capacitance or fanout violation, or on a routing or
antenna fault. No repair is run, since every figure was met and a repair
would add cells beyond the patch. The layout it writes is unchanged: the
final DEF and netlist equal run 010's byte for byte.

``make map-read-paths`` reads the map valid bit's worst setup path into
each output FIFO at SS, on each release's layout with the SPEF of its
sign-off run (E-9). ``make signoff`` runs it after both sign-offs.

Release 1.1's abstract equals release 1.0's, and was committed a second time
under ``views/release_1_1/``. It is now kept once, and release 1.1's
sign-off holds the abstract that it builds to release 1.0's.

Patch checks
============

With a margin of 100 ps, the stage stopped without writing::

    eco: MISS eco fast min slack 73.4 ps, margin 100.0 ps
    eco: MISS eco_shift fast min slack 73.4 ps, margin 100.0 ps
    eco: MISS eco_func fast min slack 73.4 ps, margin 100.0 ps
    Error: eco_1_1.tcl, 372 eco: 3 timing or rule misses, nothing written

At the default margin it passed and wrote the layout::

    eco_func: slow corner, max path through the patch 168.5 ps at u_action_dispatch.u_cpu_fifo.ring_entry[2].u_entry_gate.u_icg/ENA
    eco_func: slow corner, min path through the patch 170.2 ps at u_action_dispatch.in_flight[0]$_DFF_P_/D
    eco_func: fast corner, min path through the patch 73.4 ps at u_statistics.read_index[0]$_DFF_P_/D
    eco_func: slew, capacitance and fanout violations 0, 0, 0

Map read paths
==============

The map valid bit is bit 31 of either map macro's read data, which has only
a typical view and takes the 10% derate. The table gives its worst setup
slack into each FIFO at SS with each release's sign-off parasitics.

=========== ===================== ===================== ========================================
FIFO        Release 1.0 (run 009) Release 1.1 (run 012) Endpoint
=========== ===================== ===================== ========================================
Buffer free +260.3 ps             +243.7 ps             ``u_free_fifo.ring_count[2]``
Host        no path               +255.0 ps             ``u_host_fifo.ring_entry[4]`` clock gate
Transmit    +265.9 ps             +185.7 ps             ``u_tx_fifo.ring_count[2]``
CPU         +258.6 ps             +174.1 ps             ``u_cpu_fifo.ring_entry[2]`` clock gate
=========== ===================== ===================== ========================================

The worst changed path runs from the CPU map through four of the new gates
into a clock gate of the CPU FIFO, 84.5 ps tighter than before. The path to
buffer free remains in the netlist, although after the patch the map bit
can no longer change the free FIFO's write enable. Sign-off's worst setup slack, on a statistics path
that the change does not reach, stays at +54.1 ps.

Sign-off
========

The run passed 31 checks, with the goals and the record among them::

    PASS  frozen       6 of 6 items passed, 175 s
    PASS  bench        16 of 16 items passed, 78 s
    PASS  mutants      2 of 2 items passed, 365 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS verdict_engine-1_1: 31 passed; not applicable: antenna, levels, faults

The new checks printed::

    [30123] device map misses: 87 to 98 host words back to back after ready rose, FIFO depth 8
    [32529] CPU map misses: 79 to 99 host words back to back after ready rose, FIFO depth 8
    [54829] queue 13, misses and PASSes back to back: 18 packets and 7650 bytes added to pass

Both fail on release 1.0's RTL, and the back-to-back case fails on an RTL in
which the class bit leaves out the miss. With a credit limit one entry
short, each host run is seven words and all 24 phases fail. These RTL copies
were made for the purpose and are not kept. Coverage, the mutant draw and
its result are those of run 010. The ten own checks and both correlation
runs passed, and the whole target took 1,157 s.

The table gives release 1.1 against release 1.0.

====================================== ================= =================
Figure                                 Run 009 (1.0)     Run 012 (1.1)
====================================== ================= =================
Cells added, removed, resized, moved   none              6, 0, 0, 0
Nets rerouted                          none              12, no clock net
Setup slack at SS, func                +54.1 ps          +54.1 ps
Hold slack at FF                       +9.6 ps           +9.3 ps
Clock insertion at SS, own check       280.6 ps          280.6 ps
Skew with OCV, own check               77.8 ps           77.8 ps
IR drop, worst rail                    1.18%             1.18%
Power                                  76.6 mW           76.6 mW
Map valid bit, worst path to a FIFO    +258.6 ps         +174.1 ps
Verdicts per 1000 cycles               988               988
Next-tag latency                       10 cycles         10 cycles
====================================== ================= =================

Not checked
===========

The testbench sees the host FIFO's fill only at the port. A probe of the
FIFO, made in a copy of the testbench and not kept, saw it full at every
rise of ``host_ready`` in the host phase. The picture of the patch's corner
(``runs/patch_1_1.png``) is drawn from the GDS with the gates outlined from
the DEF, and was looked at, not checked.

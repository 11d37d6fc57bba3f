.. ----------------------------------------------------------------------------
.. spec.rst  Verdict engine specification
.. ----------------------------------------------------------------------------

=============================
Verdict Engine Specification
=============================

1 Design
========

The verdict engine takes XDP verdicts from four execution-cluster completion
ports, restores the tag order of each receive queue, looks up redirect
targets, and dispatches every packet buffer to one of four outputs while it
counts packets and bytes. The chip carries one instance for each 400G port.

The block is implemented flat as ``verdict_engine`` in ASAP7 at 1.0 GHz, with
about 30,000 synthesised standard cells and twelve SRAM macros. Its size
limit is 60,000 cells, twice that estimate. A partition boundary would
split the 12-cycle latency path, the 350 ps insertion budget and the 2.5% IR
budget, so the block is placed, routed and signed off as one level.

The window depth ``WINDOW_DEPTH`` sizes most of the area. It is 64 by plan and
may be set from 32 to 64. At 32 the record banks become eight 128x64 macros
and each queue holds half as many packets in flight.

The ports, word formats and registers are specified in the Verdict Engine
Interface. This document gives the function, the pipeline and the
implementation plan. Its rules are those of release 1.1, with the APB bridge
and the queue recovery as repaired in releases 1.6 and 1.7 (section 21).
Section 15 gives what release 1.0 did differently, and section 20 the map
ready bits of release 1.5.

1.1 Main figures
----------------

The main figures are listed below.

=================================== ==================================
Figure                              Value
=================================== ==================================
Core clock                          1.0 GHz (``clk``)
APB clock                           100 MHz (``pclk``), asynchronous
Receive queues                      32
Window per queue                    ``WINDOW_DEPTH`` tags (64 by plan)
Sustained throughput                at least 0.9 verdicts per cycle
Minimum-frame rate at 400G          595 Mpps (0.595 per cycle)
Next-tag latency                    10 cycles planned, 12 at most
Outputs                             4, each an 8-entry FIFO
Macros                              12
=================================== ==================================

2 Function
==========

2.1 Completion intake
---------------------

Each completion port has a two-entry skid buffer, so ``cmpN_ready`` is a
register output that is high while the buffer has a free entry. A
round-robin arbiter takes one verdict per cycle from the four buffers. The
order in which the arbiter grants verdicts is the order in which the rules of
sections 2.2 and 5 apply to them.

2.2 Reorder tracker
-------------------

Each of the 32 queues has a 16-bit head tag, which is the tag of the next
packet it releases, and a window of ``WINDOW_DEPTH`` slots. A verdict with
tag ``t`` for a queue with head ``h`` has the distance
``d = (t - h) mod 65536``. It is in the window when ``d < WINDOW_DEPTH``.

An accepted verdict writes a 64-bit record (return code, map select, map key,
buffer handle and length, four spare bits at zero) into the record banks and
sets the valid bit of its slot. The slot is ``t mod WINDOW_DEPTH``. The 2,048
valid bits are flops.

A queue whose head slot is valid releases its record, clears the bit and
increments its head. One release is granted per cycle across all queues, by a
round-robin arbiter, so every queue is released strictly in tag order.

2.3 Map lookup
--------------

A device map and a CPU map of 256 entries of 32 bits each are loaded over APB.
Bit 31 of an entry is its valid bit and bits 15:0 are its target. A released
record whose return code is REDIRECT reads the map that its map select names,
at its key.

2.4 Action dispatch
-------------------

Every released record leaves on exactly one output. The return code and, for
a redirect, the map entry decide which, as the table shows. The last column
gives the output and class of release 1.0 where they differ.

================================ ================= ========= =====================
Return code                      Output            Class     Release 1.0
================================ ================= ========= =====================
0 ABORTED, 1 DROP, 5 to 7        buffer free       drop
2 PASS                           host receive      pass
3 TX                             egress transmit   transmit
4 REDIRECT, valid device entry   egress transmit   redirect
4 REDIRECT, valid CPU entry      CPU redirect      redirect
4 REDIRECT, invalid entry        host receive      pass      buffer free, drop
================================ ================= ========= =====================

A redirect whose entry is invalid (bit 31 clear), in either map, leaves as a
PASS descriptor, with return code 2, target 0 and the redirect flag clear.
The map entry's target is not carried.

Each output is an 8-entry FIFO whose head drives the port. When any output
cannot take more entries, every release stops, because release is granted
against all four FIFOs at once (section 6).

2.5 Statistics
--------------

Each queue has four classes (drop, pass, transmit, redirect), so the packet
counters and the byte counters are 128 entries of 64 bits each, at index
``{queue, class}``. Each release adds one packet and its length in bytes to
the counters of its queue and of the class given in section 2.4, so a
redirect whose entry is invalid counts as pass (as drop in release 1.0).
Counters wrap. Verdicts that the intake discards are counted in the discard
counter of their queue and not in these counters.

2.6 APB register block
----------------------

The register block is an APB3 slave on ``pclk``. Every register is held in the
core clock domain, so each access crosses a request and acknowledge bridge.
Map accesses and counter reads also take one release slot each (section 6).

3 Pipeline and latency
======================

The verdict path is registered at every stage. The table counts clock edges
from the edge at which a port accepts a verdict (edge 0), for a verdict that
is its queue's next tag with no other traffic. Such a verdict transfers on its
output at edge 10, which leaves 2 cycles of the 12-cycle bound.

===== ========== ==========================================================
Edge  Stage      Work registered at this edge
===== ========== ==========================================================
0     accept     skid buffer captures the port word
1     arbitrate  4:1 round-robin grant, queue's valid row, head and
                 enable, duplicate compare against the check and write
                 stages
2     check      slot bit, window, duplicate and discard decision
3     write      bank input register, valid bit and head-ready bit set,
                 discard count, buffer return queued
4     release    slot grant (APB, return, queue, flush) under the credit
                 and the bank mask, head advanced
5     address    bank read input register loaded from the granted head
6     read       bank read edge, valid bit cleared for a queue release
7     record     8:1 bank mux into the record register
8     lookup     map read edge with the key from the record register,
                 return code decoded
9     decide     output and statistics class chosen, FIFO written
10    output     transfer at the port with ``ready`` high
===== ========== ==========================================================

The record bank is written on the edge after its input register is loaded
(edge 4 above), which is before any read of that record can reach the bank.
Each queue keeps a registered ready bit for its head slot, and after a grant
the next slot's valid bit is taken straight from the valid flops, so one
queue can release on consecutive cycles.

The statistics update follows the record by two edges (section 9), and is
off the latency path.

4 Record banks
==============

4.1 Addressing
--------------

A record is addressed by queue and tag. The bank is
``(tag[2:0] + queue[2:0]) mod 8``, so consecutive tags of one queue and the
same slot of neighbouring queues fall in different banks. The row is
``{queue, tag[5:3]}`` at a depth of 64 and ``{queue, tag[4:3]}`` at 32.

4.2 Write priority
------------------

Each bank is a single-port macro. The input register of a bank is loaded in a
cycle either by the write of the verdict in the check stage or by a release
read, never both. The release arbiter leaves out every queue whose head slot
lies in the bank of the verdict now in the check stage, whether or not that
verdict will be accepted, so writes always win.

Read priority was rejected. When 32 queues carry equal traffic in the order 0
to 31 and queue ``q`` holds tag ``r - q (mod 8)`` in round ``r``, every verdict
of a round maps to bank ``r``. Each is its queue's head and is read three
cycles after its write, so with reads first one bank serves 32 writes and 32
reads a round, about 0.53 verdicts per cycle. With writes first, the reads of
round ``r`` fall behind to the cycles in which round ``r + 1`` writes bank
``r + 1``, and both run at one per cycle.

Because a read never meets a write, no write waits in a holding register, and
the check stage never stalls for a bank. A valid bit is set at the write edge
of its record.

5 Window, duplicates and discards
=================================

5.1 Classification
------------------

The check stage classifies each verdict by the state of its queue in the
cycle in which the intake granted it (section 5.2): the head, the slot's
valid bit and whether the queue is enabled. A queue is enabled when its bit
of ``QUEUE_ENABLE`` is set and it is not being flushed.

============ ======================================= ========= ============
Class        Condition                               Record    Buffer
============ ======================================= ========= ============
accepted     ``d < W``, queue enabled, no duplicate  written   leaves later
duplicate    ``d >= 32768``, or ``d < W`` with the   none      not returned
             slot valid or the same tag in flight,
             or, during a flush, the slot of a
             record that the flush released
ahead        ``W <= d < 32768``                      none      returned
disabled     queue disabled and not a duplicate      none      returned
============ ======================================= ========= ============

Here ``W`` is ``WINDOW_DEPTH``. A verdict behind the head (``d >= 32768``) is
a duplicate of a tag that has already been released, and the first verdict
returned that buffer. A flush leaves the valid bits of the records that it
releases set until it loads the new head (section 7), so a copy of such a
record is a duplicate and its buffer, which the flush sends, is not returned
again (release 1.6). Every discarded verdict increments the 32-bit discard
counter of its queue.

5.2 Duplicate check
-------------------

The classification refers to one cycle, the arbitrate cycle. In the
arbitrate stage the slot's valid bit is read from the valid flops of that
cycle, with a bit that a queue release clears in the same cycle taken as
clear, and the verdict is compared by queue and tag with the accepted
verdicts in the check and write stages, whose bits are not set yet. A
verdict that was itself discarded does not make a later copy a duplicate.
The queue's bit of ``QUEUE_ENABLE`` and its flushing bit are taken in the
same cycle. The results move to the check stage with the verdict. Comparing
a registered row of one cycle with the stages or the enable of the next
would let a duplicate two cycles behind its original pass, or store a
verdict of the old window after the flush's head load (section 7). A flush
step clears no bit.

5.3 Buffer returns
------------------

The handle of each returned discard enters a 4-entry return queue. A return
takes one release slot, skips the bank read and leaves on buffer free. The
intake grants a verdict only while the return queue has room for it and for
every verdict already between the arbiter and the check stage, so nothing
stalls in the middle of the pipeline.

6 Release slots and flow control
================================

6.1 Slot priority
-----------------

The release stage grants one slot a cycle, in this order:

1. a pending APB map access or counter read,
2. a buffer return,
3. a flush step (section 7),
4. a queue release, round-robin over the queues whose head is ready, whose
   head bank is not being written (section 4.2) and that are not being
   flushed.

A flush step ranks above queue releases because, ranked below them, a flush
never ends while the other queues release every cycle. A flush takes at most
every other slot, so release runs at half rate or more for the length of a
flush.

6.2 Output credit
-----------------

A slot that will reach an output (a queue release, a flush release or a
buffer return) is granted only while, for every output FIFO, its occupancy
plus the tokens in flight plus one is at most its depth of 8. The grant uses
registered counts, so a credit returns 7 cycles after its grant. A token
holds its FIFO place from the grant until it leaves, which takes at least 6
cycles, so six entries would refuse every seventh grant and limit release to
0.857 per cycle. Eight entries keep release at one per cycle.

7 Queue recovery
================

A queue that never receives its head tag stalls alone. Software disables it
in ``QUEUE_ENABLE`` and writes a new head through ``HEAD_WRITE``. The write is
accepted only while the queue is disabled and no flush is running.

The flush waits 4 cycles, so that verdicts already past the check stage have
set their bits. It then visits the ``WINDOW_DEPTH`` slots from the head in tag
order, one slot for each flush step granted, two cycles a slot. A valid slot
is released to buffer free and counted as drop for its queue, and its bit
stays set. An empty slot takes a step and sends nothing. The head is then
loaded with the new value, the queue's whole valid row is cleared on the same
edge, and ``STATUS.FLUSH_BUSY`` falls. The bit is high for
2 x ``WINDOW_DEPTH`` + 6 cycles from the cycle after the core performs the
``HEAD_WRITE``, 134 at a depth of 64 and 70 at 32. Each cycle in which a step
waits for a slot of higher priority, for a write to its bank or for output
credit adds one cycle. ``HEAD[q]`` keeps the old head until the flush ends.

The queue counts as disabled until the flush ends, even when software enables
it during the flush. A verdict that the intake grants in the cycle of the
head load or earlier is classified against the old head as a verdict of a
disabled queue, and one granted later against the new head and the cleared
row (section 5.1), so no verdict of the old window is stored. A copy of a stored record, before or during the
flush, finds its slot's bit set and is a duplicate: it is discarded and
counted, its buffer is not returned, and the record leaves once, on buffer
free. Any other verdict in the window, such as the missing head itself, is
discarded as a verdict of a disabled queue and its buffer is returned once.
After the head load a copy of a flushed record, or a late verdict of the old
window, that lies behind the new head is a duplicate and its buffer is not
returned. These rules hold from release 1.7 (section 21).

A released tag that falls inside the new window, with a new head less than
``WINDOW_DEPTH`` past the old one, is no longer a duplicate once the head is
loaded. It is taken as a new verdict, discarded with its buffer returned
while the queue is disabled and accepted once it is enabled, so its buffer
can leave again. Software must therefore write a new head at least
``WINDOW_DEPTH`` past the old one while copies of flushed records can still
arrive. This holds in every release.

Without the flush, stale records of tags below the new head would stay valid
and later leave under tags one window higher.

8 Clocks, resets and modes
==========================

8.1 Clocks and modes
--------------------

The block has two clocks and two modes.

=========== ================================================================
Name        Value
=========== ================================================================
``clk``     core clock, 1.000 ns in ``func``, 10 ns in ``shift``
``pclk``    APB clock, 10 ns in both modes, asynchronous to ``clk``
``func``    functional mode, ``scan_en`` and ``test_mode`` held at 0
``shift``   scan shift, ``test_mode`` held at 1, ``scan_en`` timed as input
=========== ================================================================

The APB bridge requires the ``pclk`` period to be at least four ``clk``
periods (section 8.3).

8.2 Core reset
--------------

``rst_n`` is asynchronous and active low. It enters a two-flop synchroniser of
plain flops, since ASAP7 has no scan flop with an asynchronous reset, so every
register has a synchronous reset or none. In ``test_mode`` the synchronised
reset is held inactive so that the chains shift.

The core reset clears the valid bits, the heads (to 0), the queue enables (to
all ones), the discard counters, the output FIFOs, the pipelines, the return
queue and the snapshot register. When it ends, an initialisation sweep writes
zero to all 256 entries of both maps and all 128 entries of both counter
macros, which takes 256 cycles. From the fourth ``clk`` edge after ``rst_n``
falls, once the synchroniser has passed it, until the sweep ends, every
``cmpN_ready`` and every output ``valid`` is low, and every APB access
completes with ``PSLVERR``. Two synchroniser edges, the sweep and the ready
register put the rise of ``cmpN_ready`` on the 259th ``clk`` edge after
``rst_n`` rises. A rise of ``rst_n`` inside the synchroniser's setup time can
delay it by one edge. Records in the block when the reset acts, on the
fourth ``clk`` edge after ``rst_n`` falls, are lost and never leave. An output
may still transfer on the first three edges.

Every clock gate's enable includes the synchronised reset. A gate that only
opens on its registers' writes would otherwise keep old valid rows, heads and
counters through the reset, and old records would leave afterwards.

8.3 APB reset and the bridge
----------------------------

``presetn`` resets the APB side and both halves of the bridge. The core keeps
running, and verdict traffic is not affected. A pending APB access is
abandoned, and a write that reached the core before ``presetn`` fell may have
been performed.

A ``pclk`` edge that finds ``PSEL`` or ``PENABLE`` low while an access waits
for the core ends that access, whether or not the ``presetn`` pulse spanned
a ``pclk`` edge. Its answer raises neither ``PREADY`` nor ``PSLVERR``, and
the master's next access is taken after it and gets its own answer (release
1.6, section 21.1, and the Verdict Engine Interface, section 4.3). A pulse
that spans a ``pclk`` edge also resets both halves as below.

``presetn`` enters a two-flop ``pclk`` synchroniser, whose output resets the
APB half. That reset, stretched by one more ``pclk`` cycle, enters a two-flop
``clk`` synchroniser, whose output resets the core half. The core half is
therefore reset after the APB half and released after it. The request toggle
can change at the earliest one ``pclk`` edge after the APB half's reset
asserts, and the core half's reset follows within three ``clk`` cycles, hence
the clock ratio of section 8.1. With the reversed order a one-cycle
``presetn`` pulse after an odd number of accesses would release the core half
while the request toggle is still 1, and the core would perform an access
that nobody requested.

``rst_n`` resets no part of the bridge. The core half answers every request,
with an error flag while the core is in reset or its sweep. Were the toggles
cleared by ``rst_n``, a pending access would complete with cleared data and
no error.

8.4 Crossings
-------------

The only crossings are the two reset synchronisers and the bridge. The bridge
holds address, data and direction in ``pclk`` registers, sends a request
toggle through a two-flop synchroniser into ``clk``, performs the access in
the core, holds the read data and the error flag in ``clk`` registers, and
returns an acknowledge toggle through a two-flop synchroniser into ``pclk``.
The held words are stable while the toggle that qualifies them crosses.
Crossings are bounded by ``set_max_delay`` of one core period with the hold
check removed, not by clock groups.

9 Memories
==========

The twelve macros are the kit's. Each has a typical Liberty view only, so
sign-off derates it by 10%, and figures that rest on it are estimates.

====== ====================== ============== ====== ==========================
Count  Macro                  Size (um)      Ports  Use
====== ====================== ============== ====== ==========================
8      ``fakeram_256x64``     16.72 x 42.00  1RW    record banks
2      ``fakeram7_256x32``    8.36 x 42.00   1RW    device map, CPU map
2      ``fakeregfile_128x64`` 8.36 x 33.60   1R1W   packet and byte counters
====== ====================== ============== ====== ==========================

The macros' area is 8 x 702.2 + 2 x 351.1 + 2 x 280.9 = 6,881 um2. All pins
lie on the left edge on M4 and obstruct M1 to M4 only, so M5 to M7 cross the
macros. Clock-to-output is 218 ps and setup and hold are 50 ps, so every
macro input is driven from a register and needs hold buffering at the fast
corner. The kit's models of the register file have the wrong ports and those
of the 1RW macros OR each write into the old word, so the project has its own
behavioural models with the LEF's pins.

The statistics update reads both counter macros at ``{queue, class}`` and
writes the sums on the next edge. When two updates of one counter follow on
consecutive cycles, the second takes the first's sum through a bypass, so the
read data, the bypass mux and the 64-bit add fit in one cycle: about 570 ps
after clock-to-output, setup, the 10% derate and wire. The pattern X, Y, X
needs no bypass, because the first write lands before the third read.

10 Floorplan
============

10.1 Outline
------------

The outline is a rectangle 1.4 wide to 1 tall. Its core is sized so that
standard cells, taps and macros fill 52% of it, taken from the netlist after
the scan-flop swap, and it is fixed at RTL freeze. The plan's estimate is
below, and the floorplan stage prints the figure it derives from the netlist.

============================== ===============
Item                           Area (um2)
============================== ===============
Standard cells (synthesis)     6,400
Scan-flop swap                 583
Taps                           150
Macros                         6,881
Total                          14,014
Core at 52%                    26,950
Core, 1.4 : 1                  194 x 139 um
============================== ===============

Sizing before the swap would leave the core 52% full of plain flops and 54%
full once the scan flops are in.

10.2 Placement
--------------

The data flow runs west to east. The intake sits on the west side against the
completion pins. Four record banks stand in a row against the north edge and
four against the south edge, across the middle of the die, so that the valid
array, the head selects and the release arbiter sit in the band between the
rows, and both the write path from the west and the read path to the east are
short. The two map macros stand against the north edge and the two counter
macros against the south edge, east of the banks. The record register, the
lookup, the output FIFOs and the output registers sit in the east band beside
the dispatch pins. The APB slave and bridge sit near the south edge.

Banks stand in back-to-back pairs, so that every channel carries the pins of
at most two macros, with halos of at least 2 um. Macros are placed in R0 or
MY so that their pin shapes keep their direction.

========================== ===========
Interface                  Edge
========================== ===========
Completion ports           west
Dispatch outputs           east
APB, ``pclk``, scan        south
``clk``, ``rst_n``         north, ``clk`` at the centre
========================== ===========

10.3 Manufacturability rules
----------------------------

Three rules of the chip's rule set are applied by the flow scripts and held
on the routed design.

* The clock tree above the leaf buffers routes on M6 and M7 only.
* Every cell with five or more signal pins, scan flops included, has one site
  of placement padding on each side.
* Every fourth M6 and M7 track is blocked across the whole block and left
  empty, power vias included, for top-level nets crossing the block.

Signals route on M1 to M7. M8 and M9 carry power.

11 Clock tree
=============

The clock enters at the north edge centre on M7 and drops to a root buffer at
the die centre. The tree above the leaf buffers is on M6 and M7. The macros'
clock pins are balanced with the register leaves, not on a separate macro
tree.

The table gives the tree's figures at SS, with the 5% derates of the
constraints.

================================ ========= =========
Figure at SS                     Plan      Limit
================================ ========= =========
Insertion delay                  300 ps    350 ps
Skew with OCV                              80 ps
Spread of late arrivals          50 ps
Port registers to mean           30 ps     50 ps
================================ ========= =========

Skew is taken with on-chip variation, as a timing path sees it. For a pair
of sinks it is the late arrival at one less the early arrival at the other,
less the difference between late and early arrival at the last tree pin that
both share (common-path pessimism removal). The figure is the worst over
every pair of ``clk`` sinks, the macros' clock pins included, whether or not
a timing path joins the pair, on sign-off's slow-corner parasitics. The
spread of the late arrivals alone leaves out both derates.

With 91% of the sinks near the centre at 287 ps and the west skid registers
at 345 ps, a 60 ps spread would put the skid registers 53 ps from the mean
arrival, past sign-off's 5% bar for port registers. So the plan holds the
spread of late arrivals to 50 ps and the port registers within 30 ps of the
mean.

The valid rows are gated per queue (32 gates of 64 flops), and the skid
buffers, FIFOs, head tags and counters by their write enables. Gates are the
kit's ICG cells behind a wrapper, with the test enable driven by
``scan_en``.

12 Scan
=======

Full scan uses the kit's SDFH flops, whose single QN output inverts along a
chain. There are 32 chains of at most 400 flops each, stitched by location
after the first global placement. The ``pclk`` flops form their own chains,
and no chain ends on the first stage of a synchroniser. At an estimated 9,000
flops the chains hold about 280 each.

13 Power
========

Rails are on M1 and M2 along the rows. Straps run on M8 (horizontal) and M9
(vertical) and reach the rails and the macros' M4 pins through via stacks
placed off the blocked M6 and M7 tracks. The block is fed at its M9 pins.

Static IR drop must stay within 2.5% on each rail, 17.5 mV at the typical
0.7 V supply, with each 256x64 macro taken at 3 mW and each 256x32 and
128x64 macro at 2 mW, 32 mW of macros in all.

14 Timing budget
================

Setup is timed at SS, 0.63 V and 100 C with 5% OCV and 30 ps of uncertainty.
Hold is timed at SS and FF with 8 ps. The budget of the core period is below.

============================== ==========
Item                           ps
============================== ==========
Period                         1000
Setup uncertainty              30
OCV on a 300 ps clock path     15
Flop clock-to-output and setup about 90
Logic and wire                 about 865
============================== ==========

The completion inputs arrive 400 ps after the clock and the dispatch outputs
leave 500 ps before it, so every port has its own register and no logic
between it and the pin. APB ports have 5 ns.

The tight paths are the head select and release arbiter loop (about 550 ps),
the bank read into the record register (about 650 ps), and the statistics add
with its bypass (about 750 ps in RVT). Each is registered at both ends and
kept local by the floorplan.

Standard cells use LVT and RVT freely and SLVT for at most 32% of instances.
The plan keeps SLVT under 25%.

15 Releases
===========

The releases of the block are listed below.

=========== ===================================================================
Release     Content
=========== ===================================================================
1.0         The design of this document with the release 1.0 dispatch rule of
            section 2.4. Its RTL, testbench, constraints and routed layout are
            frozen.
1.1         A redirect whose map entry is invalid leaves on host receive as a
            PASS and is counted as pass. Every other rule is unchanged.
1.2         The 1,100 MHz grade of release 1.1: the same function and ports,
            laid out anew at a core period of 909 ps as a drop-in for release
            1.1 on release 1.0's die (section 16).
2.0         The derivative with a 32-entry window: release 1.1's function and
            ports at a ``WINDOW_DEPTH`` of 32, laid out at 1.0 GHz on its own
            outline (section 17).
1.3         The low-power drop-in: release 1.1's function with a clock gate
            in front of each macro clock pin, laid out anew at 1.0 GHz on
            release 1.0's die and pins (section 18).
1.4         Release 1.3 laid out again with groups of spare cells, on release
            1.0's die and pins (section 19).
1.5         The ``MAP_READY`` register, made on release 1.4's routed layout in
            metal alone (section 20).
1.6         Release 1.5 with the APB bridge and the flush repaired, laid out
            anew with spare groups as a drop-in for release 1.5 (section 21).
1.7         Release 1.6 with the check stage's enable taken in the arbitrate
            cycle, laid out anew with spare groups as a drop-in for release
            1.6 (section 21).
=========== ===================================================================

Release 1.1 is made as an ECO on the routed database of release 1.0. No state
is added. The host FIFO's write enable takes the term of a redirect with an
invalid entry, the buffer free FIFO's write enable loses it, and the term
sets bit 0 of the statistics class. The change is inserted into the routed
layout as a patch of six gates, which rewrites the two decide registers as
their old loads see them. The changed RTL is synthesised, and the patched
layout is proved equal to it.

Release 1.1 is signed off against the same limits as release 1.0, and its
layout is compared with that of release 1.0. No cell may move. The cells
added and the nets rerouted are bounded by the count of the edit plus an
allowance that the sign-off configuration of release 1.1 states, and every
net rerouted beyond the edit is named with its reason in the run record of
release 1.1. Clock nets are kept out of rip-up, because the comparison of
the clock tree covers its cells and sinks but not its wires, and skew with
OCV has 2.2 ps left below its limit.

16 The 1,100 MHz grade
======================

Release 1.2 is a faster speed grade of release 1.1 for the chip's upper bin.
Its core clock is 1,100 MHz, a period of 909 ps. Every other target of this
document stands as it is: 30 ps of setup and 8 ps of hold uncertainty, 5%
OCV, hold at SS and FF, insertion delay at most 350 ps, skew with OCV within
80 ps, SLVT on at most 32% of instances, the port budgets in absolute time
(400 ps in, 500 ps out, APB 5 ns), the three manufacturability rules, scan
chains of at most 400 flops shifted at 100 MHz, at least 900 verdicts per
1,000 cycles and at most 12 cycles of next-tag latency. The macros' power for
the drop analysis scales with the clock, to 3.3 mW for each 256x64 bank and
2.2 mW for each 256x32 and 128x64 macro.

16.1 Drop-in
------------

The grade takes release 1.1's place in the chip floorplan. Its die
(185.166 x 132.300 um), its pins (places, layers and order) and its reserved
M6 and M7 tracks are those of release 1.0, so the chip keeps release 1.0's
abstract. The chip balances its clock against release 1.0's mean arrival at
SS, 238.9 ps, so every port register of the grade is clocked within 30 ps of
that arrival, not only of the grade's own mean. Its source is release 1.1's
RTL, unchanged, and its testbench is release 1.1's. The constraints that
this document ties to the core period, the bounds on the reset inputs and on
the APB bridge's crossings (section 8.4), follow the grade's period.

The die is fixed, and release 1.0 starts at 51.93% of its core. The start is
held at 52% within one point, so the grade's netlist may grow by about 4% of
release 1.0's cell area. The speed therefore comes from threshold voltage,
which keeps a cell's footprint in this kit, from sizing after placement and
from the clock tree, and faster structures only where a path needs them.

16.2 Budget at 909 ps
---------------------

Uncertainty, OCV and the macros' figures do not shrink with the period, so
the 91 ps that the grade takes from the period come out of logic and wire.
A path launched at a macro pays the macro's clock-to-output of 218 ps, 240 ps
with the 10% derate that its single typical view takes; a path captured at a
macro pays the macro's setup of 50 ps, 55 ps derated. Those figures rest on
the macros' single-corner models and are estimates, as in release 1.0.

================================ ========== ========== ========== ==========
Item, ps                         Flop to    Macro to   Flop to    Macro to
                                 flop       flop       macro      macro
================================ ========== ========== ========== ==========
Period                           909        909        909        909
Setup uncertainty                30         30         30         30
OCV on a 300 ps clock path       15         15         15         15
Clock-to-output                  about 55   240 (est.) about 55   240 (est.)
Setup                            about 35   about 35   55 (est.)  55 (est.)
Logic and wire                   about 775  about 590  about 755  about 570
================================ ========== ========== ========== ==========

The release 1.0 column of section 14 left about 865 ps between flops. Every
path with less than 91 ps of slack in release 1.0 misses at 909 ps on the
same layout, and these paths are the grade's work list.

16.3 Paths at risk
------------------

The figures below are release 1.0's routed layout, timed at SS with its
sign-off parasitics and the grade's constraints (run 014 gives the whole
list, 98 endpoints below zero).

- The statistics add with its bypass: the packet counter macro's read data
  through the bypass mux and the 64-bit increment into the bypass register
  ``packets_last``. Release 1.0's sign-off has +54.1 ps at 1,000 ps, so
  -36.9 ps at 909 ps (-39.7 ps by the project's timer). In release 1.0 the
  increment is a ripple chain of about 20 SLVT AND gates, a 42 ps hold buffer
  sits on it, and the macro's clock pin is clocked about 52 ps after the
  capturing register. The byte counter's add into its macro's write data
  follows at -30.5 ps.
- The ready inputs into the output FIFOs' count and clock gate enables, with
  400 ps of the dispatch budget spent outside: down to -38.9 ps.
- The bank read into the record register: about 590 ps for the 8:1 mux and
  the wire from the farthest bank, +170.8 ps at 909 ps in release 1.0.
- The head select and release arbiter loop, the tightest path between flops
  (about 550 ps in release 1.0): the head increment at -3.8 ps and the grant
  into the granted queue register at +44.4 ps.
- Scan outputs at the dispatch figure in the functional mode, from chains
  whose last flop lies far from the south edge: down to -25.7 ps.

16.4 Means
----------

The plan closes the grade by these means. The netlist is synthesised again
from release 1.1's RTL at 909 ps, so that the increments and adds on the
work list get a faster carry structure than release 1.0's chain, without a
change to the RTL. After placement the layout is sized and its threshold
voltages chosen by slack, with LVT and SLVT on the critical cones within the
32% ceiling (release 1.0: RVT 91.0%, LVT 6.9%, SLVT 2.2%). Hold at FF, which
faster cells shrink (release 1.0: +9.6 ps), is to be repaired with delay
cells on branches that are not critical for setup rather than at the counter
macros' write data, where a delay sits on the carry path. The tree is to
clock the counter macros no later than their bypass registers, within the
80 ps skew. SLVT raises leakage, so the grade's power is reported beside
release 1.1's at the workload's activity. What each means came to on the
grade's layout is recorded with its sign-off.

If a path cannot close without a change to the RTL after three different,
well-founded attempts, the grade stays open with that path's best figure and
cause, and the RTL is not changed in this release.

17 The derivative with a 32-entry window
========================================

Release 2.0 is a smaller derivative of release 1.1 for a chip that keeps at
most 32 packets of a receive queue in flight, counted from the queue's head.
Its RTL is release 1.1's with the top's ``WINDOW_DEPTH`` set to 32 and no
other change, so ``CONFIG`` reads 32 and each queue's window is 32 tags. The
ports, their names and their budgets are release 1.0's, and every target of
this document holds as it does for release 1.0: ``clk`` at 1.0 GHz with 30 ps
of setup and 8 ps of hold uncertainty and 5% OCV, hold at SS and FF,
insertion delay at most 350 ps, skew with OCV within 80 ps, SLVT on at most
32% of instances, the three manufacturability rules, chains of at most 400
flops at 100 MHz shift, at least 900 verdicts per 1,000 cycles and at most
12 cycles of next-tag latency. Port registers are held within 30 ps of the
derivative's own mean arrival, since it is not a drop-in. Its size limit is
54,000 cells, twice the estimate of 27,000.

17.1 Memories
-------------

At a depth of 32 a bank row is ``{queue, tag[4:3]}``, 128 rows, so the record
banks are eight ``fakeram7_128x64`` macros. The valid array halves to 1,024
bits.

====== ====================== ============== ====== ==========================
Count  Macro                  Size (um)      Ports  Use
====== ====================== ============== ====== ==========================
8      ``fakeram7_128x64``    16.72 x 21.60  1RW    record banks
2      ``fakeram7_256x32``    8.36 x 42.00   1RW    device map, CPU map
2      ``fakeregfile_128x64`` 8.36 x 33.60   1R1W   packet and byte counters
====== ====================== ============== ====== ==========================

The macros' area is 8 x 361.2 + 2 x 351.1 + 2 x 280.9 = 4,153.2 um2, against
6,881 um2 in release 1.0. The 128x64 bank has 138 signal pins on its west
edge on M4, at a pitch of 0.144 um where the 256x64 bank has 0.288 um, so a
channel beside a bank's pin edge takes nearly the same wires in half the
length. Its view gives the 256x64 bank's timing (218 ps clock-to-output,
50 ps setup and hold) and is typical only, so the derivative's constraints
give it the 10% derate of the other macros. For the drop analysis each bank
is taken at 2 mW, the figure of the other 8,192-bit macros, 24 mW of macros
in all.

17.2 Outline
------------

The outline is sized by release 1.0's rule from the derivative's own first
netlist: cells, taps and macros fill 52% of the core after the scan swap, in
a rectangle 1.4 wide to 1 tall. From then on the derivative's settings hold
the die as a figure, and sign-off holds its area as a goal.

============================== ===============
Item                           Area (um2)
============================== ===============
Standard cells (synthesis)     3,990.3
Scan-flop swap (7,161 flops)   522.0
Taps (estimate)                106.3
Macros                         4,153.2
Core, 154.116 x 109.350 um     16,852.6
Die, 156.276 x 111.510 um      17,426.3
============================== ===============

The die is 71% of release 1.0's, with a ratio of 1.4015. With the 2,765 taps
placed the start is 51.90% of the core.

17.3 Floorplan
--------------

The floorplan is release 1.0's arrangement on the smaller die. Four banks
stand against the north edge and four against the south edge in back-to-back
pairs, the maps north and the counters south, east of the banks, each kind
at its own height against its edge. The band between the bank rows, which
holds the valid array, the head selects and the release arbiter, is about
66 um of the 111.5 um die (release 1.0: 48 of 132). Channels are sized to
the pins that face them at 0.04 um a pin: 11.07 um between the bank pairs,
8.53 um before the maps and 13.93 um before the counters.

Each edge keeps release 1.0's pins and their order along it. The pins are
spread evenly over the edge, 5 um from each corner, on a whole number of
tracks: the 392 completion pins five M4 tracks apart, the 328 dispatch pins
six apart and the 153 south pins nineteen M5 tracks apart. ``clk`` stands on
M7 at the centre of the north edge and ``rst_n`` east of it.

17.4 Clock and power
--------------------

The tree is release 1.0's design: root at the die centre, trunks on M6 and
M7 off the reserved tracks, and the macros' clock pins on buffers of their
own, fed from the nets that drive the nearest leaf buffers. On the smaller
die the macros' nearest leaves share driving nets that the tree builder has
filled to the fanout limit of 24, so before the macro buffers join, two
leaf buffers on such a net whose flops fit one cluster are merged into one,
as often as the net needs.

The grid is release 1.0's on the new outline, with M8 and M9 straps reaching
the rails and the macro pins through via stacks off the reserved tracks.

17.5 Timing budget
------------------

The budget is release 1.0's (section 14). The known tight paths are the
same three. The figures below are release 1.0's layout and the derivative's,
each at SS with its sign-off parasitics (``make w32-tight-paths``, run 018).

==================================== ============ ============ ==================
Path                                 Release 1.0  Release 2.0  Data arrival, 2.0
==================================== ============ ============ ==================
Statistics add with its bypass       +51.3 ps     +74.4 ps     1,083.8 ps
Bank read into the record register   +261.8 ps    +306.0 ps    878.8 ps
Head select and release arbiter loop +87.2 ps     +81.4 ps     1,116.5 ps
==================================== ============ ============ ==================

The statistics path's worst endpoint is the byte counter's write data. The
bank read gains about 44 ps from the shorter rows and the smaller die. The
head select and arbiter loop depends on the queue count and the 16-bit head
increment more than on the depth, and stays within 6 ps of release 1.0's.
The derivative's worst path is a ready input into an output FIFO's clock
gate, as in release 1.2.

18 The low-power drop-in with gated macro clocks
================================================

Release 1.3 is a power recovery of release 1.1 for the same chip slot. It has
release 1.1's function at 1.0 GHz, on release 1.0's die with its pins, and a
clock gate in front of each of the fourteen macro clock pins, enabled exactly
when that macro port acts. Every target of this document holds as it does
for release 1.0, the port registers are held within 30 ps of release 1.0's
mean arrival at SS (238.9 ps), as in release 1.2, and the block draws at most
50 mW by sign-off's power figure at the workload. Its testbench is release
1.1's, unchanged.

18.1 Gates
----------

The macro views charge 1.345 pJ at a clock pin on each clock edge, rising
and falling, whether the macro is enabled or not, so each free-running macro clock pin draws
2.69 mW at 1.0 GHz, and the fourteen pins draw 37.7 mW of the macros' 39.2 mW
in release 1.1. A macro model changes neither its memory nor its read data
on an edge with its enable low, so an edge that the gate holds back is one on
which the macro would have done nothing, and every cycle at the ports is
release 1.1's. The gates sit in the macro wrappers, in a wrapper of their
own (``macro_clock_gate``), and take ``scan_en`` as test enable like the
block's other 162 gates, so the macro clocks run in shift as before. The
macros keep their chip, read and write enables as they are. The table gives
each gate's enable.

================================ ======== =================================================
Macro                            Pin      Gate enabled by
================================ ======== =================================================
Record banks 0 to 7              ``clk``  the registered ``bank_enable``, a read or a write
Device map                       ``clk``  ``device_enable``: a lookup, a table slot, the sweep
CPU map                          ``clk``  ``cpu_enable``: a lookup, a table slot, the sweep
Packet and byte counters         ``rclk`` the read enable: an update or an APB read
Packet and byte counters         ``wclk`` the write enable: an update or the sweep
================================ ======== =================================================

The gate cannot be the ``clock_gate`` wrapper's ``ICGx1``, whose slew into a
macro clock pin is past the library's 320 ps limit. The kit's strongest gates, the ``DC`` family, cannot
be placed on this grid: each has M2 pins 36 nm from the cell's edge, which
the legaliser's blocked-layer check refuses beside the M2 rails on every
row. The macro gate is therefore ``ICGx5``, the strongest gate that places,
instantiated in RVT and given its SLVT twin by the tree stage, and kept from
resizing like the other gates. Into a 25 fF pin with 3 fF of wire at SS, with a
35 ps input slew, the cells compare as below (``make lp-gate-cells``).

========================== ============ ============
Cell                       Delay        Slew
========================== ============ ============
``ICGx1``, RVT             201.7 ps     398.9 ps
``ICGx5``, LVT             57.3 ps      72.1 ps
``ICGx5``, SLVT            47.1 ps      62.8 ps
``ICGx8DC``, RVT           49.2 ps      54.8 ps
``ICGx8DC``, LVT           37.4 ps      45.0 ps
``BUFx12f``, LVT (1.0)     34.9 ps      35.2 ps
========================== ============ ============

18.2 Clock tree
---------------

Release 1.0's tree stage takes each macro clock pin off the clock net and
gives it a leaf buffer of its own, fed from the net that drives the nearest
register leaf. In release 1.3 the gate is that leaf. Its clock pin leaves the
clock net before the tree is built, and afterwards the gate stands beside its
macro's pin, outside the halo, and drives only that pin. The gate is about
12 ps slower than 1.0's buffer, so on the net of the nearest leaf buffer its
pin would come late. The stage therefore hangs each gate on the tree net
within 40 um of its pin, with room under the fanout limit of 24, that brings
the pin nearest the registers' mean arrival at SS, timed over six rounds. A
net that drives leaf buffers takes two gates at most and a net higher in the
tree one, since a gate's load and wire there delay every register below it.
The table gives the tree at SS with sign-off's parasitics (run 020) beside
release 1.0's (run 009).

============================================ ================ ================
Figure at SS                                 Release 1.0      Release 1.3
============================================ ================ ================
Mean arrival, midway between early and late  238.9 ps         249.7 ps
Latest arrival                               280.6 ps         289.6 ps
Skew with OCV, limit 80 ps                   77.8 ps          78.7 ps
Macro clock pins from the mean               -26.0 to +5.9 ps -21.4 to +12.2 ps
Port registers from 238.9 ps, limit 30 ps    +23.0 ps         +20.9 ps
Macro leaf delay into its pin                about 35 ps      46.7 to 53.1 ps
Slew at the macro pins                       about 35 ps      47.2 ps at most
============================================ ================ ================

The pair that sets the skew is a register of the APB bridge against a buffer
free FIFO entry, as the tree builder left them, so the macro pins are not
the limit.

18.3 Power
----------

Sign-off's ``power_mw`` adds the specification's allowance for the drop
analysis, 32 mW for the twelve macros, to the power of every cell and macro
by the kit's Liberty views at the workload's activity. The workload run is
32,422 cycles long and carries about 16,250 verdicts, since it also holds
bring-up, map set-up and the read-back of counters and maps over APB. Over
that run each bank's chip enable is high in 12.5% of the cycles, the device
map's in 6.8%, the CPU map's in 7.5%, and each counter port's enable in about
51%. With the gates, each clock pin draws 2.69 mW times its enable's duty,
so the gates save about 8 x 2.69 x 0.875 = 18.8 mW in the banks,
2.69 x (0.932 + 0.925) = 5.0 mW in the maps and 4 x 2.69 x 0.491 = 5.3 mW at
the counters, and the estimate is about 15.5 mW by the views and 47.5 mW by
sign-off's figure. The goal is 50 mW by sign-off's figure, at most 18 mW by
the views, which a layout whose map or counter gates never close fails.
The table gives the measured figures (run 020) beside release 1.1's. Each
clock pin's power is the macro's internal power less the same with that
pin's activity at zero, and each pin toggles in exactly the share of cycles
in which its enable is high, so each of the fourteen gates closes.

=============================== ============= =============
Figure at the workload          Release 1.1   Release 1.3
=============================== ============= =============
Sign-off's ``power_mw``         76.65 mW      47.54 mW
Allowance for the drop analysis 32.00 mW      32.00 mW
Power by the kit's views        44.65 mW      15.54 mW
Macros                          39.25 mW      10.15 mW
Fourteen macro clock pins       37.66 mW      8.56 mW
Clock tree                      1.86 mW       1.85 mW
Other logic                     3.54 mW       3.54 mW
Leakage, within the above       1.58 mW       1.57 mW
=============================== ============= =============

A bank's clock pin draws 0.337 mW at a duty of 12.5%, the maps' 0.203 and
0.182 mW at 7.5% and 6.8%, and each counter pin about 1.37 mW at 50.9%.

Every power figure rests on the macros' typical-only views and is an
estimate. A compiled SRAM that stops its own clock when disabled would gain
less from the gates.

18.4 Timing
-----------

The budget and the three tight paths are release 1.0's. A gate's enable is
set up at its latch before the gate's clock, which comes about one gate delay
before the macro pin. The bank enable comes straight from a register, and
the map and counter enables through a few gates from registers, so these
paths are short. They are timed in both modes at SS and FF, and no exception
is needed. The statistics add with its bypass now starts at a counter's read
clock, whose arrival the gate sets.
The table gives the three tight paths at SS with each layout's sign-off
parasitics (``make lp-tight-paths``, run 020).

==================================== ============ ============
Path                                 Release 1.0  Release 1.3
==================================== ============ ============
Statistics add with its bypass       +51.3 ps     +49.3 ps
Bank read into the record register   +261.8 ps    +266.1 ps
Head select and release arbiter loop +87.2 ps     +67.8 ps
==================================== ============ ============

The gates' enables have at least +431.5 ps of setup and +123.0 ps of hold at
SS and +58.9 ps of hold at FF, in both modes (``make lp-gate-timing``).

19 The ECO-ready base with spare cells
======================================

Release 1.4 is release 1.3 laid out again with groups of spare cells, so
that a later change of function can be made in the metal layers alone, on
masks that keep every base layer of the release. Its function, netlist,
constraints, clocks, die, pins and abstract are release 1.3's, and every
target of release 1.3 holds, the power goal of 50 mW included. The layout
starts from release 1.3's synthesised netlist (the same RTL and synthesis)
and is new from the floorplan on. Its testbench is release 1.1's, unchanged.

19.1 Spare group
----------------

A group holds fourteen RVT cells, placed together. NAND, NOR and inverters
with the AOI and OAI pair build any small function, the XOR serves compares
and parity, the buffer drives a long change net, and the two scan flops give
state. The table gives a group.

============ ============= ===== ========================================
Cell         Master        Count Inputs
============ ============= ===== ========================================
Scan flop    ``SDFHx1``    2     ``D`` on ``TIELO``, ``SE`` on ``scan_en``,
                                 ``SI`` on the chain, ``CLK`` on a leaf
NAND         ``NAND2x1``   2     ``TIEHI``
NOR          ``NOR2x1``    2     ``TIELO``
Inverter     ``INVx2``     2     ``TIELO``
AOI          ``AOI22x1``   1     ``TIELO``
OAI          ``OAI22x1``   1     ``TIEHI``
XOR          ``XOR2x2``    1     ``TIELO``
Buffer       ``BUFx4``     1     ``TIELO``
Tie low      ``TIELOx1``   1     drives 15 inputs
Tie high     ``TIEHIx1``   1     drives 8 inputs
============ ============= ===== ========================================

Every gate output is open. Each tie cell drives at least one gate input,
because the stitch stage removes a tie cell without a load and a change that
needs a constant must find both in the group. No scan input is tied. The
cells take 6.80 um of row, and 7.24 um (134 sites) with a free site on each
side of the two flops and the AOI and OAI gates, which have five signal pins.
A group covers 1.84 um2 of cells.

19.2 Placement
--------------

Every point of every standard-cell row, the rows in the channels between
macros included, lies within 20 um (Manhattan) of a group's centre, so a
change net is at most about 20 um of M2 to M4. The spare stage runs after
the macros, taps and power grid and before global placement. It reads the
free row space from the database, sets groups on a staggered grid of 19 um
whose diamonds tile the core, adds groups where a row is still out of reach,
and fixes them, so that placement flows round them and no later stage moves
them. The grid's phase is chosen from eight by the fewest groups. The
channel between the bank pairs leaves 6.86 um of row inside the halos and
endcaps and the one between the banks and the maps 4.32 um, less than a
group's 7.24 um, so a group there is folded over two rows, 3.67 um wide. The
reach is measured on the layout's own rows, every micron along each row,
with half a row and half a step added.

A flop has M2 shapes, which the legaliser does not allow under a via stack
of the power grid. The stacks stand at every strap, about every 1.5 um along
a row at its upper or lower rail, so the spare stage moves a flop along its
row, a site at a time, until it is clear of them. Gates, with M1 alone, may
stand under a stack.

The layout holds 52 groups, 39 on one row and 13 folded over two, 36 of them
on the grid and 16 added for reach. The worst row point lies 19.99 um from a
group's centre. The 728 cells take 95.5 um2, and the starting utilisation
rises from 51.95% to 52.35%, within one point of 52%. The groups are about
20% more than the plan's count, which took the rows' area alone: the strips
west and east of the macros and the macro channels are narrower than a
group's reach, so groups near their edges reach fewer row points.

19.3 Holds
----------

Only the spare instances and the nets of their tie cells are kept from
resizing, buffering, removal and repair. The nets that the spare flops share
with the design (``clk``, ``scan_en`` and the chain links) are left to the
tree builder and to repair, which splits ``scan_en`` and pads the chain
links for hold in shift as it does for every flop. The router cannot
reconnect a pin of a held instance, so the spare flops are held only once
the stitch stage has given each its scan input, and the tree stage frees
them while their clock pins move.

19.4 Clock tree
---------------

The tree stage is release 1.3's, with the fourteen macro gates hung as there,
and with two additions.

Left on the root net, a spare flop would be clustered only with the other
sinks of that net and get a leaf of its own about 25 ps early. The spare
flops therefore leave the clock net before the tree is built. Afterwards
each is hung on a leaf net of ``clk`` with room under the fanout limit of
24, within 20 um of the flop, else 40 um: a free-running leaf where one is in
reach, else a gated one, and of those the one whose arrival, with 0.5 ps a
micron of wire, lies nearest the registers' mean at SS. A leaf takes two
spare flops at most. A flop that then arrives outside the registers' window
moves by its own measured cost a micron of wire, for up to six rounds, and
the stage fails if one is still outside. 56 spare flops hang on free-running
leaves and 48 behind a clock gate, whose enable must be high outside shift
for a change to clock them; the spare map names the gate ahead of each.

With the groups in the rows, the tree builder put its root buffer 107 um
from the clock pin (release 1.3: 47 um) in an early layout, which made
every register about 21 ps later at the tree stage and the port registers
fail their 30 ps from 238.9 ps. The stage therefore moves the root buffer to
the first row area straight below the clock pin, at the top of the central
band, so that the port's weak driver sees the shortest wire and the root
buffer drives the rest.

Release 1.3's worst skew pair was an ungated APB register (``state[0]``,
289.5 ps) on a branch five buffers below the root, one of them a leaf
buffer that drives a further level of the tree, against a register of a
buffer free FIFO entry (203.4 ps) behind its entry's clock gate, which the
builder had hung two levels below the root. The builder balances a gate's
clock pin as a sink and the gate's own tree below it, and its estimate of
both at the tree stage leaves a spread of late arrivals of 45 ps after
routing. Two changes in the tree stage were tried against it and not kept.
Moving each register clock gate to the tree net that brings its registers
nearest the mean by the stage's estimate (31 gates moved) gave 80.3 ps of
skew with OCV after routing, and halving the builder's own skew bound to
25 ps spread the macro pins and gave 84.9 ps, against 77.3 ps for the same
layout without either. The table gives the tree at SS with sign-off's
parasitics (run 022) beside release 1.3's (run 020).

============================================ =================== ===================
Figure at SS                                 Release 1.3         Release 1.4
============================================ =================== ===================
Clock sinks of ``clk``                       8,151 and 14        8,255 and 14
Mean arrival, midway between early and late  249.7 ps            239.9 ps
Latest arrival, limit 350 ps                 289.6 ps            285.0 ps
Skew with OCV, limit 80 ps                   78.7 ps             78.1 ps
Macro clock pins from the mean               -21.4 to +12.2 ps   -9.0 to +15.6 ps
Port registers from their own mean           25.1 ps             23.1 ps
Port registers from 238.9 ps, limit 30 ps    +20.9 ps            +24.1 ps
Spare flops, midway                          --                  217.5 to 252.2 ps
Registers of the design, midway              --                  216.6 to 263.0 ps
============================================ =================== ===================

The pair that sets release 1.4's skew is a skid buffer register of the
intake against an ungated register of the dispatch decision, both of the
design. The spare flops lie inside the registers' window
(``make sp-spare-arrivals``).

19.5 Cost
---------

The spares cost 95.5 um2 of cells, 0.4 points of starting utilisation,
104 clock sinks (1.3% more) and 0.13 mW by sign-off's power figure (run 022
against run 020). The timing, the three tight paths, the drop and the Vt
share are as in release 1.3, and the spare flops add a hold path in shift at
FF on each of their chain links, which repair pads as any other.

19.6 The next change
--------------------

The next change of function on this release is made in metal alone. It
moves, adds or removes no cell, and every layer below M1 of the GDS stays as
released. A change takes the gates and flops of the nearest groups from the
spare map (``runs/spare_map_1_4.txt``), moves the inputs it needs from their
tie nets to its own nets, and joins the outputs it uses. The base layers are
then held by sign-off's ``frozen`` check with ``base_layers`` kept.

20 Map ready bits, a metal-only change on release 1.4
======================================================

Release 1.5 adds the ``MAP_READY`` register to release 1.4 and lets its bits
decide where a redirect with an invalid map entry leaves. The change is made
on release 1.4's routed database in metal alone: it takes spare cells,
moves pins and routes the changed nets, and adds, removes, moves or resizes
no cell, so every layer below M1 and the power layers M8, V8 and M9 stay as
released. Its clocks, die, pins, abstract and limits are release 1.4's, the
power goal of 50 mW included. The RTL, model and testbench changes are
patches on release 1.3's sources, and the patched RTL, synthesised, is the
reference that equivalence holds the changed layout to. Its sign-off level
is ``verdict_engine_spares-1_5``.

20.1 Register and rule
----------------------

``MAP_READY`` stands at 0x000C, the free word of the register page. Bit 0
belongs to the device map and bit 1 to the CPU map. A core reset clears both
bits and has priority over a write in the same cycle, and ``presetn`` alone
keeps them. The register is written and read through the bridge as
``QUEUE_ENABLE`` is, so an access while the core is in reset or in its sweep
completes with ``PSLVERR`` and changes nothing.

In the decide stage the bit of the map that the record's map select names
joins the registered redirect flag:

.. code-block:: text

   redirect_ready = decide_redirect & (decide_map_select ? map_ready[1] : map_ready[0])
   write_host     = decide_host | (redirect_ready & !entry_valid)
   write_free     = decide_free | (decide_redirect & !entry_valid & !ready bit)
   class bit 0    = decide_host | redirect_hit | (redirect_ready & !entry_valid)

The ready bit joins ahead of the entry's valid bit, so the map read keeps
its depth into the host FIFO. With a bit clear a miss is freed and counted
as drop, as in release 1.0, so the map read again reaches the free FIFO's
write enable and clock gate enables and the statistics class bit 0. The
release credit is unchanged: every token in flight is counted against all
four FIFOs before the decide stage.

20.2 Gate-level change
----------------------

The change is written in ``flow/release_1_5/map_ready.tcl``, which names
each spare cell that it takes, the function that the cell builds and each
pin that it moves. It takes 37 spare cells from five groups near the logic
that they serve, as the table gives.

===== ================== ===================================================================
Group Centre (um)        Cells taken and what they build
===== ================== ===================================================================
14    (125.85, 48.47)    address decode (2 NAND2, NOR2), the writable term (XOR2), the
                         execute-and-ready term (OAI22), the access term (AOI22), and a
                         ``BUFx4`` that carries the access term 31 um to group 39
39    (122.09, 24.70)    write strobe (NOR2) with a ``BUFx4`` that carries it to groups 25
                         and 47, and the read-back of both bits into ``response_data[0]``
                         and ``[1]`` (2 NAND2, NOR2, XOR2, OAI22, AOI22, INVx2)
25    (125.85, 86.27)    bit 0 in ``spare_g25_flop_1`` with its next state (NOR2, AOI22), a
                         ``BUFx4`` that carries it to groups 39 and 20, and both bits
                         inverted (2 INVx2)
47    (130.33, 85.72)    bit 1 in ``spare_g47_flop_1`` with its next state (AOI22) and its
                         ``BUFx4``, the bit of the record's map (INVx2, OAI22, NAND2) and the
                         host write and class terms (2 NOR2, XOR2)
20    (144.61, 67.64)    a ``BUFx4`` that repeats ``decide_map_select``, the bit of the
                         record's map again (INVx2, AOI22) and the free write (NAND2,
                         OAI22, INVx2)
===== ================== ===================================================================

Each bit is held in a spare scan flop on a free-running leaf of ``clk``. The
flop has only ``QN``, so it holds its bit inverted and ``QN`` is the bit. Its
``D`` takes the complement of the next value from one AOI22:

.. code-block:: text

   next = write ? data : (core_reset ? 0 : bit)
   D    = AOI22(write, data, hold, bit),  hold = !(write | core_reset)

A write needs the core ready, so ``write`` and ``core_reset`` never meet.
Each flop keeps its chain place, ``SE`` on ``scan_en`` and its clock leaf;
only its ``D`` leaves its tie, and its output, which already drives the next
scan input, gains the change's loads.

Seven pins of release 1.4's cells move. The OA331 whose output is the
complement of the access error carried ``mapped`` on two pins, so one of
them takes the MAP_READY decode without a gate, and the one that carried the
writable registers takes the writable term. ``mapped`` itself is left alone,
so every other register keeps its read path. The ``D`` pins of
``response_data[0]`` and ``[1]`` take the read-back terms, which add the
bits to the next value that the register read path gives, 0 at this address.
The host write's OA21 takes the complement of ``redirect_ready`` where it took
the complement of ``decide_redirect``, the class NAND2 takes the new class
term, and the inverter that carried ``decide_free`` to the free FIFO's write
logic takes the complement of the free write. A change net longer than a
group's reach of 20 um is driven by a spare ``BUFx4``. Each tie cell keeps a
load, either an unused gate or a pin of a taken gate left on its tie.

20.3 Layout stage
-----------------

The spare cells and tie nets are held in release 1.4's database, and the
router cannot reconnect a pin of a held instance. ``make mr-edit`` therefore
starts the incremental global route, frees the 37 cells and the ten tie nets
of the five groups, moves the pins, holds the cells and tie nets again,
destroys the wires of the 66 touched nets, ends the incremental global route
and writes the patched database. The router also moves neighbouring wires
and clock trunks on an incremental route, so ``make mr-route`` writes every
other net of the patched DEF as special wiring, routes the 66 nets in a
session of their own and splices their wiring into the patched DEF, and the
step fails when the wiring of any clock net differs from release 1.4's. The
final stage reads the spliced DEF, holds every spare cell and tie net again,
times the changed paths at both corners and writes the database, DEF and
netlist; it stops on a miss, since no repair may run. The first trial met a
175 ps slew at SS on ``decide_map_select``'s QN, an x1 output that drove
four long loads, so group 20's ``BUFx4`` now repeats it, and an XOR on the
path of ``mapped`` cost 49 ps on the read path, so ``mapped`` is left alone.

20.4 Cost
---------

The table gives the change by count.

================================ =============================================
Item                             Release 1.5 (run 024)
================================ =============================================
Spare cells taken                37 of 728, in 5 of 52 groups
Pins of release 1.4's cells      7 moved
Nets                             35 added, 31 of release 1.4's touched,
                                 66 rerouted, the change's own count
Wire on the 66 nets              1,000 um, the four ``BUFx4`` nets 32 to 87 um
Cells added, removed, moved,     0
resized
Mask layers that differ          M1 to M7 and V1 to V6
================================ =============================================

The setup slack at SS, the hold slack at SS and FF, the clock tree and the
power stay as in release 1.4 within a few tens of microwatts, since every
changed path has margin and no clock net is touched. Run 024 gives the
figures, the changed paths and the map read paths before and after.

21 Repairs of the APB bridge and of the flush
=============================================

Releases 1.6 and 1.7 change the APB bridge and the flush of release 1.5.
Release 1.6 ends an access that the master abandons across a ``presetn``
pulse and keeps the valid bits of flushed records set until the head load.
Release 1.7 takes the queue's enable with its row and head in the arbitrate
cycle, so that the check classifies every verdict by the state of that one
cycle. The rules are given in sections 5.1, 5.2, 7 and 8.3 and in the
Verdict Engine Interface, sections 1.3, 4.2 and 4.3. Every earlier release
keeps the faults that these changes repair, and the README lists them.

Each release's RTL, model and testbench changes are patches on the sources
of the release before it. Its RTL is synthesised and laid out anew by the
stages of section 21.3, on release 1.0's die and pins, as a drop-in for the
release before. Sign-off's ``frozen`` check keeps the ports, pins, pin order
and outline of release 1.4's final layout, which releases 1.5 to 1.7 share.
The constraints are release 1.3's, the limits release 1.4's (locked), and
the power goal is 50 mW. The sign-off levels are
``verdict_engine_spares-1_6`` and ``verdict_engine_spares-1_7``. Release
1.5's metal-only stage (section 20.3) is not part of the build or of CI, and
runs at release 1.5's commit 007c022.

21.1 APB bridge
---------------

APB holds ``PSEL`` and ``PENABLE`` high from the start of an access until
``PREADY``. A ``pclk`` edge that finds either low while an access waits for
the core therefore means that the master abandoned the access across a
``presetn`` pulse, whether or not the pulse spanned a ``pclk`` edge.
The APB half holds a register, ``abandoned``, which its reset clears
together with ``waiting`` and the request toggle. The drop term below sets
it, it holds until the abandoned access's acknowledge arrives, and
``PREADY`` and ``PSLVERR`` are gated by both:

.. code-block:: text

   access_dropped = waiting & !abandoned & !(apb_psel & apb_penable)
   abandoned     <= (abandoned | access_dropped) & !response_arrived
   apb_pready    <= response_arrived & !abandoned & !access_dropped
   apb_pslverr   <= response_arrived & !abandoned & !access_dropped & response_error

``waiting`` stays set until the abandoned access's acknowledge returns, so
the master's next access is not taken before it, and its own request toggle
cannot meet the old acknowledge. A pulse that spans a ``pclk`` edge resets
the APB half, which clears ``waiting`` and ``abandoned`` with the request
toggle, and the core half is reset after it (section 8.3). An
abandoned write that reached the core may have been performed. The access
bound of the Verdict Engine Interface, section 1.3, covers the extra wait
states of the access after a pulse.

21.2 Flush
----------

The clear stage of the valid array takes queue releases only, so a flush
step leaves the bit of the record that it releases set. The lookup's mask of
bits still on their way to the flops, which the duplicate check reads
(section 5.2), likewise counts queue releases only, and the check stage
takes no flush slot as cleared. When the flush loads the new head, the head
load clears the queue's whole valid row on the same edge, with priority over
any set or clear of that row (release 1.6).

The queue counts as disabled and flushing from the flush's start, so none of
its verdicts is accepted. The check stage takes the queue's bit of
``QUEUE_ENABLE`` and its flushing bit in the arbitrate cycle, with the row
and the head. A verdict that the intake grants in the cycle of the head load
is therefore classified against the old head and counts as disabled, and one
granted in the next cycle sees the new head and the cleared row (release
1.7). No set of the old window can meet or follow the head load. The flush
waits 4 cycles for verdicts already past the check stage to set their bits
(section 7). A flushing queue takes no queue release. The row's clock gate
opens for the head load.

21.3 Layout
-----------

Each repaired netlist is laid out by release 1.4's stages and settings: the
spare groups set after the power grid and before global placement, the
spare flops held once the chains are stitched, and release 1.3's
constraints. The tree stage differs from release 1.4's in two ways.

* A spare flop that arrives outside a band of -12 to +13 ps around the
  registers' mean arrival at the tree stage moves to a leaf inside the band
  where one is in reach. The band allows for the stage's estimate, which
  puts the latest registers about 13 ps later than the routed layout does. A
  flop that finds no leaf inside the band moves to the leaf in reach nearest
  the mean when that brings it at least 2 ps closer, and the stage fails on
  a flop outside the registers' window.
* The leaves behind the bridge's access and response gates take no spare
  flop. The enables of those gates leave out the core reset, so a spare flop
  there would keep an unknown value through reset, and the equivalence check
  could not decide its next state.

The Verdict Engine Release 1.6 and Release 1.7 give the figures of each
layout and of its sign-off.

.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings and the checks that cover them
.. ----------------------------------------------------------------------------

======================
Design Review Findings
======================

1 Findings
==========

The plan was reviewed twice before design work, by reviewers who had only the
requirements and the plan. Each finding below was worked through on the plan,
fixed in the specification, and given a test or run. Severity is high where
the fault loses or corrupts packets or stops traffic, and medium where it
breaks a figure or a software-visible value.

1.1 First review
----------------

The first review produced the eight findings below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With six FIFO entries and grants on registered counts, every seventh
       grant is refused, so release runs at 0.857 per cycle.
     - high
     - Eight entries per output FIFO, granted while occupancy plus tokens in
       flight plus one is at most eight (specification section 6.2).
     - ``workload`` figure ``verdicts_per_kcycle``; ``backpressure`` run
       with a ready that falls in the worst cycle.
   * - DR-2
     - Two queues with equal ``queue[2:0]`` read one bank while writes
       target it, so a second held write is lost and a duplicate of a held
       write passes the check.
     - high
     - Replaced by write priority at the banks (second review, item 1). A
       write never waits, so no holding register exists, and the duplicate
       check covers every verdict whose bit is not yet set.
     - ``bank_conflict`` run, two queues in lock step with writes to one
       bank, every record leaving once; ``duplicates`` run.
   * - DR-3
     - A byte counter read across the carry out of bit 31 is torn, 4 GiB
       too high.
     - medium
     - A low-half read snapshots the high half for the next high-half read
       of the same counter (interface section 3.3).
     - ``counters`` run, reading across the carry while the counter
       updates.
   * - DR-4
     - A core reset clears the acknowledge toggle and completes a pending
       APB access with cleared data and no error.
     - high
     - Both bridge halves are reset by ``presetn`` alone; the core half
       answers with an error flag during core reset and sweep.
     - ``core_reset`` and ``apb_reset`` runs, each with an access in the
       first cycle after the reset.
   * - DR-5
     - Clock gates hold their registers through a synchronous reset, so old
       records leave after it.
     - high
     - Every gate's enable includes the synchronised reset.
     - ``core_reset`` run, in mid-traffic, no record from before the reset
       leaving; four-state simulation after reset.
   * - DR-6
     - A head write leaves stale valid bits that later leave under tags one
       window higher.
     - medium
     - Head writes only on a disabled queue; the flush releases stored
       records to buffer free in tag order, clears the row, then loads the
       head (specification section 7).
     - ``flush`` run, with a lost tag, disable, head write and traffic
       after re-enable, every buffer returned once.
   * - DR-7
     - The outline sized before the scan swap reaches 54.2%, not 52%.
     - medium
     - The floorplan sizes the core from the netlist after the swap, taps
       counted.
     - Utilisation printed by the floorplan stage and held by the
       floorplan check in CI.
   * - DR-8
     - A 60 ps skew puts the west skid registers 53 ps from the mean
       arrival, past the port-register bar.
     - medium
     - Plan 50 ps of skew with port registers within 30 ps of the mean.
     - Clock tree report of port register arrivals; sign-off clocks check.

1.2 Second review
-----------------

The second review produced the four findings below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - 32 queues in the order 0 to 31 with queue ``q`` at tag ``r - q
       (mod 8)`` in round ``r`` put every read and write of a round on one
       bank. With reads first, throughput falls to about 0.53.
     - high
     - Writes win: the release arbiter leaves out queues whose head bank is
       being written (specification section 4.2).
     - ``workload`` run, aligned phase, figure ``verdicts_per_kcycle``.
   * - R2-2
     - Verdicts discarded for a disabled queue or ahead of the window never
       return their buffers, so the pool shrinks with each recovery.
     - high
     - Their handles return to buffer free through a 4-entry queue that
       takes release slots and credit; duplicates return nothing
       (specification section 5).
     - ``window`` and ``flush`` runs.
   * - R2-3
     - A duplicate two cycles behind its original reads the row before the
       original's bit is set and after it left the pipeline compare, and is
       stored as a false record.
     - high
     - The row and the in-flight compare refer to one cycle (specification
       section 5.2).
     - ``duplicates`` run at every spacing from 0 to 10 cycles and after
       release.
   * - R2-4
     - A one-cycle ``presetn`` pulse after an odd number of accesses
       releases the core half before the APB half resets, and the core
       performs an access that nobody made.
     - high
     - The core half's reset is the APB half's, stretched by one ``pclk``
       cycle and synchronised to ``clk``, so it is released last
       (specification section 8.3).
     - ``apb_reset`` run with one-cycle pulses after odd access counts.

1.3 Found in verification
-------------------------

The testbench found the case below in the specification, and the
specification was changed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V-1
     - Flush steps ranked last among release slots. With the other queues
       releasing every cycle, ``FLUSH_BUSY`` had not fallen after 5,000
       cycles, so a stalled queue could not be recovered under load.
     - medium
     - Flush steps rank above queue releases and take at most every other
       slot (specification section 6.1).
     - ``flush`` run, full-load phase: a window of stored records flushed
       while every other queue is offered at full rate on all four ports.
       The records leave two cycles a slot, ``FLUSH_BUSY`` reads low within
       the wait, the slots and the pipeline, and the other queues keep half
       the release slots, less eight (verification document, section 2.2).

1.4 Found in implementation
---------------------------

The two findings below concern how the clock tree was measured, and were
found once the routed block was checked against the clock targets, which are
stated at SS with OCV.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - The clock check read skew between late arrivals only (48.5 ps), so
       both derates were left out, while a timing path between two sinks
       sees the late arrival of one against the early arrival of the other.
     - medium
     - The check takes the worst pair of ``clk`` sinks, macro clock pins
       included, as late arrival less early arrival less the common-path
       credit at their last shared tree pin, and fails above 80 ps
       (specification section 11). The late spread is shown beside it.
     - ``make check-clock-tree`` in run 009 (77.8 ps), and
       ``check-clock-tree-bad`` on the slow-tree case.
   * - C-2
     - One layout gave two insertion figures, 273.1 ps on the check's own
       extraction and 280.6 ps on sign-off's, because the check's extraction
       gave vias no resistance. Neither the kit's LEF nor its extraction
       rules hold any, and sign-off sets the ohms of each cut layer.
     - medium
     - The check times a routed layout on sign-off's slow-corner SPEF only,
       and fails without it. The hand-off SPEF is extracted with the same
       cut resistances and equals sign-off's apart from its header.
     - ``make check-clock-tree`` and the SPEF comparison in run 009.

1.5 Found at hand-off
---------------------

The three findings below concern the views that chip integration receives.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H-1
     - The abstract LEF covered every occupied layer with one obstruction
       over the whole block, the reserved M6 and M7 tracks and every pin
       included, so a top-level router would route nothing across the block
       on M6 and M7.
     - high
     - The obstructions on M6 and M7 cover the block except each reserved
       track, left open over its wire and the layer's spacing on both sides
       across the die, with the spacing rule of one wire. Each pin keeps a
       gap of its layer's spacing (integration notes, section 5.1).
     - ``make check-abstract-lef`` in ``make checks``, and
       ``check-abstract-lef-bad`` on the LEF that
       ``write_abstract_lef -bloat_occupied_layers`` writes.
   * - H-2
     - The delivered SDC sourced the sign-off command's arrival procedures
       from its install folder, sourced its sibling file and branched on a
       flow variable, none of which an integration timer has.
     - medium
     - ``make views`` writes one SDC for each mode from the routed layout,
       with the mean-arrival reference resolved to one register's clock pin,
       and nothing but SDC commands.
     - ``make sdc-correlation``, and ``sdc-correlation-bad`` on an SDC with
       a raised hold margin and a Tcl variable.
   * - H-3
     - The timing models held only the functional mode, so the top could
       not time its scan chains through ``scan_in`` and ``scan_out``, and no
       model had been compared with the block.
     - medium
     - Models for scan shift at SS and FF beside the functional ones at SS,
       TT and FF, each naming its mode. Every port group of every model is
       compared with flat timing on the SPEF (integration notes, section
       1.2).
     - ``make model-correlation``, and ``model-correlation-bad`` on a model
       written with the port driver kept and the late derates dropped.

1.6 Release 1.1
---------------

The change of release 1.1, which sends a redirect whose map entry is invalid
to host receive as a PASS (specification section 15), was reviewed before it
was written. The review produced the four findings below. Severity low marks
a finding in which the block behaves correctly and a document or a limit of
the flow is at fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - A map write that races a lookup has no single expected outcome. A write makes
       device entry ``k`` invalid at core edge ``W``, and the APB
       acknowledge returns 20 to 30 cycles later. The bench and the model
       applied the write only then. A verdict on key ``k`` offered at
       ``W-2`` is looked up at about ``W+6`` and correctly leaves on host
       receive, where the bench expected egress transmit.
     - medium
     - While a write to key ``k`` is outstanding, either outcome is
       accepted, and the counters follow the outcome seen. Per queue, in
       tag order, the outcomes switch from old to new at most once
       (interface section 4.2). The model's trace check marks the key in
       the same way.
     - The ``map_race`` run that release 1.1's bench adds, with the send
       time stepped over about 40 cycles around the write.
   * - E-2
     - After a core reset every redirect reaches the host until the maps
       are reloaded. ``rst_n`` pulses in traffic, the sweep clears both
       maps, ``READY`` rises and every queue is enabled. Redirects from
       then until software reloads the maps, tens of microseconds later,
       leave on host receive as PASS and count as pass, where release 1.0
       freed them as drops.
     - medium
     - No hardware change, since one would need new state. The reset rules
       (interface section 4.3) and the integration notes (section 7.1) state
       the window.
     - A check that release 1.1's bench adds to its ``core_reset`` run, in
       which redirects after the sweep and before the maps are loaded must
       leave on host receive as PASS and count as pass.
   * - E-3
     - The descriptor table contradicted the host descriptor of release
       1.1. A miss on the entry 0x7FFF_E008 leaves with code 2, target 0 and
       bit 88 clear, where the table gave code 4, target 0xE008 and bit 88
       set.
     - low
     - The descriptor table gives the fields of each output, with those of
       release 1.1 for host receive (interface section 2.2).
     - Release 1.1's bench, whose expected words are written from the
       interface.
   * - E-4
     - The limits of the ECO cannot be fixed exactly before the run.
       Incremental routing and repair rip up neighbouring nets and add
       buffers, so the nets rerouted and the cells added exceed the edit's
       count while the layout is correct. The comparison of the clock tree
       with release 1.0 covers cells and sinks but not wires, and skew with
       OCV has 2.2 ps to spare.
     - low
     - No cell may move (``cells_moved`` is 0). The cells added and the nets
       rerouted are bounded by the edit's count plus an allowance stated,
       with its reasons, in the sign-off configuration and in the run record
       of the patch, and every net beyond the edit is named
       with its reason in the run record. Clock nets are kept out of rip-up
       (specification section 15).
     - The goals of the release 1.1 sign-off configuration, which run 010
       met with 6 cells added, none moved and 12 nets rerouted, no clock
       net among them, and run record 010, which names each net.

The same review worked through the cases below, in which the change meets
logic or timing that release 1.0 did not exercise. None needed a change of
the design, for the reason given, and each is covered as stated.

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - Item
     - Case
     - Reason for no change
     - Covered by
   * - E-5
     - The host FIFO is full when a miss reaches the decide stage.
       Release credit is granted before the map lookup decides the output,
       so a record granted as a redirect may turn out to need host receive.
     - Release credit counts every token in flight against every one of
       the four FIFOs, because the output is known only in the decide
       stage. A slot is granted only while each FIFO has room for all
       tokens in flight and the new one, so with the host FIFO full no slot
       is granted, whatever the code.
     - The host phase of the ``backpressure`` run that release 1.1's bench
       adds, with misses only on each map and ``host_ready`` low at each of
       12 offsets, and the overflow assertion of the output FIFO, which
       every run checks. In each of the 24 phases at least eight host words
       left back to back after ready rose, as only a full FIFO gives. A
       probe of the FIFO, which the bench cannot keep since it does not
       reach inside the block, saw it full with the credit closed and no
       token in flight at every rise.
   * - E-6
     - The host FIFO is one entry from full when a miss is released.
     - The credit grants exactly one more slot, and the miss takes the last
       entry as a PASS would. The next grant waits until a word leaves.
     - The same phase, in which every word written into the host FIFO is a
       miss, so the last entry is always filled by one.
   * - E-7
     - A map write to the looked-up entry in the lookup's cycle, the cycle
       before and the cycle after, from valid to invalid and from invalid to
       valid.
     - A map access takes a release slot of its own, which holds the record
       stage in that cycle, so a write never shares a cycle with a lookup. A
       write in the cycle before the lookup is in the macro when it is read,
       and the record leaves by the new entry. A write in the cycle after
       the lookup does not change the macro's read data, which holds until
       the next read, so the record leaves by the old entry.
     - The ``map_race`` run, whose send time steps by one cycle across the
       write. At offsets 24 and 25 the write's slot falls between the
       lookups of one queue's consecutive tags, which then read the old and
       the new entry in tag order, on both maps and in both directions
       (Verdict Engine Verification, section 7.3).
   * - E-8
     - A miss and a PASS of the same queue are released back to back, and
       since release 1.1 update the same pass counter in consecutive
       cycles.
     - The statistics bypass compares the whole counter index of
       consecutive updates, so it forwards a miss's count to the PASS that
       follows as it does for two PASS verdicts.
     - The directed case at the end of the ``map_race`` run, in which one
       queue releases misses on both maps and PASS verdicts alternately in
       consecutive slots, in both orders, and its pass packets and bytes are
       read exactly over APB. The pass counter gained exactly 18 packets
       and 7,650 bytes, and the other classes nothing.
   * - E-9
     - The map entry's valid bit decides the host FIFO's write enable at SS
       after the change. In release 1.0 it reached only the free, transmit
       and CPU FIFOs.
     - The patch puts three gates after the device map's bit 31 and four
       after the CPU map's, ahead of the decide logic. Read with
       each release's sign-off parasitics at SS, the bit's worst path into
       the host FIFO has 255.0 ps of slack in release 1.1, where release 1.0
       had no such path. Its worst path into any FIFO went from 258.6 ps
       (CPU FIFO) to 174.1 ps (CPU FIFO). The host FIFO's tightest
       endpoint in sign-off's report is still ``ring_count[2]``, set by
       ``host_ready`` with 55.4 ps in release 1.0 and 55.3 ps in release
       1.1, and the worst setup slack stayed at 54.1 ps, on a statistics
       path that the change does not reach.
     - ``make map-read-paths``, which ``make signoff`` runs after both
       sign-offs, and the gate patch's own timing before it writes the
       layout (run 012).
   * - E-10
     - The map-write race and the window after a core reset of findings E-1
       and E-2, seen from the RTL. A write lands at one release slot while
       its APB access is outstanding, and the sweep clears both maps.
     - Both follow from the rules of interface sections 4.2 and 4.3, which
       state them. No state is needed to change either.
     - Findings E-1 and E-2, as given above.
   * - E-11
     - A changed register output carries a scan input. The scan input of
       ``decide_tag[1]`` hung on a repeater of ``decide_host``'s QN net,
       whose loads the patch moves, so moving them all would have put the
       new host term into the chain.
     - The gate patch moves functional loads only, and puts that scan input
       back on the QN net, so the chains shift the registers as before.
       Hold in shift at FF on that input fell from 34.3 ps to 19.7 ps.
     - The scan shift check on release 1.1's layout (32 of 32 chains), the
       equivalence proof with ``scan_en`` at 0, and sign-off's hold check
       in shift mode (run 010).
   * - E-12
     - The padding of cells with five or more signal pins is a setting of
       the layout session, so a new session starts without it.
     - The gate patch sets the padding again before it places a gate. None
       of the six gates has five signal pins.
     - The padding rule of the own checks on release 1.1's layout.

1.7 Release 1.2, the 1,100 MHz grade
------------------------------------

The plan of the grade (specification section 16) was reviewed with its
limits and the measured figures of releases 1.0 and 1.1 before the work
began. The review gave three findings, and the limits were changed before
the work as its last row says.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - The 909 ps budget used flop figures for macro paths. A macro pays
       240 ps of clock-to-output and 55 ps of setup with the 10% derate.
       The worst path of release 1.0, from the packet counter macro through
       the bypass mux and the 64-bit increment into ``packets_last``, has
       +54.1 ps at 1,000 ps and so -36.9 ps at 909 ps on the same layout:
       its increment is a chain of about 20 SLVT AND gates, a 42 ps hold
       buffer sits on it, and the macro is clocked about 52 ps after the
       register (late against early).
     - high
     - Macro paths are budgeted at 240 ps and 55 ps (specification section
       16.2). Every 1.0 path under 91 ps of slack is the work list. The
       netlist is synthesised again at 909 ps. The RTL is not changed. The
       grade's hold repair and tree are release 1.0's flow; where they put
       hold delay and the counter macros' clocks is measured, not steered.
     - The early sign-off at 909 ps and the work list (run 014: 98
       endpoints), the statistics paths before and after (runs 014 and
       015: -39.7 ps before, +77.8 ps after on the packet bypass, +48.9 ps
       worst of the four), and the grade's sign-off (run 015). The
       increment came out as a chain of 3- and 4-input AND gates, not a
       prefix tree; the packet macro is clocked 5.4 ps before its bypass
       register (midway, 37.1 ps after it late against early); and 5 of the
       packet macro's 64 write data pins and 1 of the byte macro's are
       still driven by a hold buffer (release 1.0: 39 and 4).
   * - G-2
     - A netlist synthesised at a tighter period can outgrow the fixed
       die's starting utilisation, which the floorplan check holds at 52%
       within one point.
     - medium
     - The grade's netlist stays within the floorplan check on the fixed
       die. The speed comes from threshold voltage, sizing after placement
       and the tree.
     - The floorplan check on the grade's layout: 51.91% after the scan
       swap against release 1.0's 51.93%, with 11,513 um2 of synthesised
       area against 11,517 um2 (runs 014 and 015, and CI).
   * - G-3
     - The new tree is not held to the arrival that the chip balances
       against. A grade whose port registers sit within 30 ps of its own
       mean passes every block check, yet with a later mean it clocks a
       port register late against the chip, taking time from each dispatch
       output and hold margin from each completion input.
     - high
     - Every port register is held within 30 ps of release 1.0's mean
       arrival at SS, 238.9 ps, and the integration notes and timing models
       give the grade's figures (integration notes, section 8).
     - The project's clock check, whose ``port_reference`` line holds every
       port register to 238.9 ps on the grade's layout (run 015), and its
       bad case with the reference 60 ps early, which must fail.
   * - Limits
     - The die area goal bounded only the maximum, so a smaller die of the
       same ratio would pass while breaking the drop-in.
     - medium
     - The grade's limits hold the die between 24,497 and 24,498 um2.
     - Sign-off's ``goals`` check on the grade (24,497 um2, run 015), and
       the ``[frozen]`` comparison of ports, pins, pin order and outline
       with release 1.0's layout.

1.8 Release 2.0, the derivative with a 32-entry window
------------------------------------------------------

The plan of the derivative (specification section 17) was reviewed with its
limits beside release 1.0's, the specification, the interface, the RTL's
depth parameter, release 1.0's floorplan script, the testbench, the model
and the kit's views of both bank macros before the work began. The review
gave five findings, and the plan, the limits and the lock's pending list
were changed before the work as below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W-1
     - The integration rule counted outstanding verdicts, where the window
       counts from the head. With head 100 slow to complete and tags 101 to
       131 waiting in the block, one verdict is outstanding, so such a rule
       lets the chip send 132 to 162. Each is ahead of the window and its
       buffer is freed: 31 packets lost with nothing faulty. A full output,
       which holds every head, does the same without any reordering.
     - high
     - A verdict for tag t of queue q may be sent only after tag t - 32 of
       q has left the block; the chip's credit comes from the release or
       from ``HEAD[q]`` (integration notes, section 9.2).
     - ``tests/test_window_slow_head.py``: at depths of 32 and 64, and
       across the 16-bit wrap, the tag one window ahead of a held head is
       discarded, counted and its buffer returned, and is accepted once the
       head has left. It runs on release 1.0's model and, in ``make
       w32-test``, on release 1.1's. The locked testbench's ``window`` run
       at a depth of 32 in sign-off's bench check (run 018) and with seeds 1
       to 6 (``make w32-bench-seeds``). Section 9.2 of the integration notes
       was read against the interface's window rule (section 4.1) and the
       specification's classes of section 5.
   * - W-2
     - The derivative's limits held no outline, and nothing tied the build
       to a depth of 32. A build that elaborated the top's default depth of
       64 would read ``CONFIG`` as 64, which the testbench accepts, and pass
       on release 1.0's die: sign-off would pass the wrong design.
     - medium
     - The locked limits hold the macro area at 4,153 to 4,154 um2 and the
       die's ratio at 1.39 to 1.41. The die follows from the derivative's
       first netlist, its settings hold it from then on, the floorplan
       check holds the start at 52% within one point, and the die area is a
       goal, first of the derivative's sign-off configuration and since
       release 1.3 of its locked limits.
     - Sign-off's ``goals`` check on every run of the derivative (4,153.2
       um2, ratio 1.4015, run 018; the die goal of 17,426 to 17,427 um2 from
       run 019). Run 017 gives the derived die, and the floorplan check
       passed at 51.90% (runs 017 and 018, and CI).
   * - W-3
     - One floorplan script for both depths edits release 1.0's build:
       release 1.0's script looks up the 256x64 banks and places the maps at
       the bank row's height, which with 21.6 um banks puts them outside the
       core. Release 1.0's frozen constraints give the typical-only derate by
       master name and would time every path launched at a 128x64 bank about
       11 ps early.
     - medium
     - The derivative has its own floorplan script (macros found by master
       and size, maps and counters at their own heights), tree stage,
       constraints with the 128x64 bank in the derate list, design file,
       settings and make include. Release 1.0's files stay as released.
     - ``make signoff`` with releases 1.0, 1.1 and 1.2 rebuilt byte for
       byte and their release runs (run 019), and the derivative's sign-off
       ``sdc`` check (21 of 21 items, run 018).
   * - W-4
     - CI with a fourth level, run serially, passes its 20-minute bound.
     - medium
     - CI's bound is 30 minutes, and ``make test`` runs release 1.0 and the
       grade, release 1.1 and the derivative side by side.
     - CI's wall time in run 019.
   * - W-5
     - The locked pending row ``*`` matched any item of any level, so a
       regression of release 1.0, 1.1 or 1.2 could end ``SIGNOFF OPEN``
       with exit 0.
     - medium
     - The row is keyed ``verdict_engine_w32:*``.
     - The lock check in CI and in every sign-off run. No item of any level
       is pending.

1.9 Release 1.3, the low-power drop-in with gated macro clocks
--------------------------------------------------------------

The plan of release 1.3 (specification section 18) was reviewed with its
limits beside release 1.0's, the macro wrappers and models, the record
store, map lookup and statistics units, the clock gate wrapper, the flow's
settings, release 1.0's sign-off power and activity reports and the kit's
macro and clock gate views before the work began. The review gave three
findings, and the plan and the limits were changed before the work as
below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L-1
     - The macro gates would be the ``clock_gate`` wrapper's ``ICGx1``,
       which the flow neither resizes nor places anew. Into a 25 fF macro
       clock pin it is about 167 ps slower than release 1.0's leaf buffer's
       35 ps, with a slew past the library's 320 ps limit, so the macro pins
       would break the insertion and skew limits and the counter's read
       path would miss setup.
     - high
     - The macro gate is a wrapper of its own around a strong kit gate,
       kept from resizing, with its delay taken into the balance. The plan's
       ``ICGx8DC`` could not be placed (the legaliser's blocked-layer fault
       on every row, run 020), so the gate is ``ICGx5`` in SLVT, 47 ps and
       63 ps of slew alone, and the tree stage hangs each gate on the tree
       net that brings its pin nearest the registers' mean.
     - Sign-off's slew and timing checks and the project's clock check on
       release 1.3's layout: insertion 289.6 ps, skew with OCV 78.7 ps, port
       registers within +20.9 ps of 238.9 ps (run 020). The run record gives
       each gate's cell, delay (46.7 to 53.1 ps) and slew (47.2 ps at most)
       from ``make lp-gate-timing``, and the cells alone from ``make
       lp-gate-cells``.
   * - L-2
     - The power estimate took full-load enable duties, but sign-off's
       workload run is half idle, so under the proposed goal of 58 mW a
       layout whose map and counter gates never close (about 57.8 mW) would
       pass.
     - medium
     - The estimate uses the run's own duties, and the goal is ``power_mw``
       at most 50 mW, at most 18 mW by the kit's views. The run record gives
       each macro clock pin's power beside its enable's duty for releases
       1.1 and 1.3.
     - Sign-off's ``goals`` check on release 1.3 (47.54 mW, run 020), and
       the per-pin table of run 020 from ``make macro-clock-power``: each of
       the fourteen pins toggles in exactly its enable's share of cycles.
       ``make lp-gate-test`` fails each gate that rises with its enable low,
       and ``make lp-gate-test-open-bad`` shows it failing on a counter
       write gate held open, which changes no output.
   * - L-3
     - With a fifth level CI would take about 2,200 s, past the
       requirements' 20 minutes.
     - low
     - A released level's part of CI runs in full only where a file that
       it reads or its expanded commands differ from its release
       (``scripts/ci_select.py`` with the manifests in
       ``tools/ci_manifests/``); CI otherwise runs its lock check and that
       comparison and prints which parts it left out and why. Release 1.3's
       part ran in full until its release and is compared with commit
       ca14cba since.
     - ``make ci-select-bad`` in every CI run (a changed byte of release
       1.2's settings runs its part in full, and bad manifests stop the
       comparison). A clone with one byte of ``flow/grade_1_2/settings.tcl``
       changed chose release 1.2's part and ran it in full in 549 s. CI of
       commit 9a4a902 passed in 344 s from a clean clone, with releases 1.0,
       1.1 and 2.0 in full and 1.2 and 1.3 left out (run 021).

1.10 Release 1.4, the ECO-ready base with spare cells
------------------------------------------------------

The plan of release 1.4 (specification section 19) was reviewed with its
limits beside release 1.3's, release 1.3's layout and sign-off record, the
flow's floorplan, padding, scan and tree stages and settings, the sign-off
command's documentation and the kit's cell views before the work began. The
review gave five findings, and the plan was changed before the work as
below. The limits are release 1.3's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - A group takes 7.24 um of row with its padding, but the channel
       between the bank pairs leaves about 6.9 um of row inside the halos
       and endcaps and the one between the banks and the maps about 4.4 um,
       so no one-row group fits there and the rows at the top of the middle
       channel lie about 44 um from the nearest group.
     - medium
     - A group in a channel is folded over two or more rows (3.67 um wide
       on two), and the reach is measured on the layout's own rows.
     - The project's spare check on release 1.4's placed and final
       layouts (every point of every row within 20 um of a group's centre,
       sampled every micron), and the spare map of run 022: 13 of the 52
       groups are folded.
   * - S-2
     - A spare flop left on the root clock net would be clustered only with
       the other sinks of that net and get a leaf of its own about 25 ps
       early, where release 1.3's skew had 1.3 ps to spare.
     - high
     - The tree stage takes the spare flops off the clock net before the
       tree is built and hangs each on a leaf net of ``clk`` near it, with
       room under the fanout limit of 24, free-running where one is in
       reach, chosen by arrival, and checks each flop's arrival against the
       registers' early-to-late window.
     - The project's clock check on release 1.4's layout (run 022) with
       the spare flops among the sinks, and each spare flop's arrival
       against the registers' window in run 022; the spare map names the
       gate ahead of each spare flop.
   * - S-3
     - Holding every net of the spare cells would freeze ``clk``,
       ``scan_en`` and the chain links, which the tree builder and repair
       must buffer and pad.
     - medium
     - Only the spare instances and the nets of their tie cells are held;
       the spare flops are held once stitched and freed in the tree stage
       while their clock pins move.
     - Sign-off's ``electrical`` and ``slack`` checks in both modes at SS
       and FF on release 1.4's layout (run 022).
   * - S-4
     - The stitch stage removes a tie cell without a load, so a group that
       ties no gate input high would lose its ``TIEHI``.
     - medium
     - Both NAND gates and the OAI gate of each group sit on its
       ``TIEHI``, every other gate input and both flops' ``D`` on its
       ``TIELO``; no scan input is tied.
     - The spare check (each tie cell with a load, each group complete) on
       release 1.4's layouts, and its bad case with a group missing a cell
       (``make sp-spares-bad``).
   * - S-5
     - A check that every spare input is tied and no spare output loaded
       fails on every spare flop, and a false path to a tied pin matches no
       path.
     - low
     - The spare check goes by class (gates, flops, ties), and the
       constraints are release 1.3's with no exception on a spare pin.
     - The spare check and its bad case with a gate input on a live net
       (``make sp-spares-bad``); sign-off's ``sdc`` and ``exceptions``
       checks on release 1.4's layout (run 022).

1.11 Release 1.5, map ready bits as a metal-only change
-------------------------------------------------------

The plan of release 1.5 adds the ``MAP_READY`` register and its dispatch
rule (interface sections 2.4, 3.1, 4.2 and 4.3) on release 1.4's routed
database, in metal alone and from spare cells. The review of the plan gave
four findings, and their fixes were folded into the plan as below. The
limits are release 1.4's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - The layout stage cannot reconnect held spare cells in the order that
       the plan gave. Every spare gate, tie cell and tie net is held from
       placement on, and every spare flop once stitched, so the first edit
       stops with the router's error for a held instance and the stage
       writes nothing. The plan also began the incremental global route
       after the edits.
     - medium (operation)
     - The stage starts the incremental global route, frees the 37 spare
       cells and the ten tie nets of the five groups, moves the pins, holds
       the cells and tie nets again, destroys the wires of the 66 touched
       nets, ends the incremental global route and writes the patched
       database (``make mr-edit``).
     - The layout stage as ``make signoff`` runs it from a clean checkout,
       and the spare check on the changed layout with the holds included
       (832 holds, run 024).
   * - R-2
     - The plan assumed the clock wiring untouched, with 1.9 ps of skew
       margin (run 022), while the router moves neighbouring nets and trunks when it
       routes the changed nets.
     - medium (budgets)
     - Every other net (51,020 in run 024) is written as special wiring,
       and the 66
       changed nets are routed in a session of their own and their wiring
       spliced into the patched layout (``make mr-route``). The step fails
       when the wiring of any of the 1,333 clock nets differs from release
       1.4's.
     - That step, which passed with all 1,333 clock nets as in release 1.4
       (run 024), and its bad case with one clock wire moved by one unit
       (``make mr-wiring-bad``). Sign-off's ``frozen`` check, 66 nets
       rerouted against the change's 66, and the project's clock check
       (insertion, skew, port registers) on the changed layout.
   * - R-3
     - Release 1.5's part of CI left out checks that CI runs for every
       level.
     - low (budgets)
     - CI synthesises the patched RTL and runs the early sign-off on its
       netlist, with coverage and mutants (``make mr-test``, in every CI run
       until the release).
     - CI's record for release 1.5: CI of commit 007c022, with the part in
       full beside releases 1.0, 1.1, 1.4 and 2.0, passed in 556 s (run 025).
   * - R-4
     - The map read reaches two more endpoints than the plan said. With a
       bit clear a miss is freed and counted as drop again, so the map read
       reaches the free FIFO's write enable and clock gate enables and the
       statistics class bit 0 again, as in release 1.0.
     - low (budgets)
     - The plan names both endpoints, and the map read's paths are
       reported into each output FIFO and the statistics unit, with all the
       endpoints that they reach, on both releases.
     - ``make mr-map-read-paths`` at SS on releases 1.4 and 1.5, each with
       the parasitics of its sign-off (figures in run 024).

The same review worked through the five cases below, in which the change
meets logic or timing that release 1.4 did not exercise. Each is covered as
stated, and a case that was not simulated says so.

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - Item
     - Case
     - How the change meets it
     - Covered by
   * - R-5
     - A ``MAP_READY`` write in the same core cycle as a map entry write's
       release slot, and the two writes around it in both orders.
     - The two writes cannot share a core cycle, because the bridge
       performs one APB access at a time. Back to back, each write follows
       the rule of interface section 4.2 by itself.
     - The same-cycle case cannot occur and is not simulated. The closest
       case, a map entry write and a ``MAP_READY`` write back to back in
       both orders with misses on both keys in flight, is run in
       ``ready_race``.
   * - R-6
     - A core reset while a ``MAP_READY`` write waits in the bridge.
     - A core reset clears both bits and has priority over a write in the
       same cycle. A write that reaches the core during the reset or the
       sweep completes with ``PSLVERR`` and changes nothing, and one
       performed before the reset is cleared by it, so both bits read 0
       after the sweep either way.
     - ``ready_reset``, with the reset at six points of the access. The
       test fails unless both kinds of outcome occur, ``PSLVERR`` and a
       write performed before the reset.
   * - R-7
     - Scan shift with both bits set, then a core reset and traffic.
     - The two bits are held in spare scan flops, which shift with their
       chains. After a shift, with ``scan_en`` low, a core reset gives the
       bits' next state 0.
     - Not simulated at gate level. Covered by analysis: the equivalence
       proof holds that next state for the changed netlist, and
       ``ready_reset`` shows the bits reading 0 and misses freed after a
       core reset from both bits set. The scan shift simulation (32 of 32
       chains, run 024) runs through both taken flops.
   * - R-8
     - The host FIFO is full when a miss on a map with its bit set reaches
       the decide stage, or the free FIFO is full when a miss on a map with
       its bit clear does.
     - The release credit is granted before the decide stage, as before,
       and counts every token in flight against all four FIFOs (finding
       E-5), so a full host FIFO or a full free FIFO holds releases back as
       in release 1.1.
     - ``ready_misses``, with ``host_ready`` held low while misses on a
       ready map are released and ``free_ready`` held low while misses on
       the other map are, each until its FIFO is full, and eight words
       leaving back to back afterwards. The output FIFO's overflow assertion
       is checked in every run.
   * - R-9
     - Setup and hold of the two new registers at SS and FF, and the slew
       and length of the change's nets.
     - No repair may run on the changed layout, so the finish stage times
       the changed paths and stops on a miss. Two changes followed the
       first trial: the decode joins the error term on a spare pin of its
       OA331 instead of through ``mapped``, whose read path then missed by
       2.8 ps, and a ``BUFx4`` in group 20 repeats ``decide_map_select``,
       whose slew at SS was past the 150 ps limit with four long loads.
     - Run 024, the run record of the change, which gives the figures.

1.12 Release 1.6, repair of the APB bridge and of the flush
-----------------------------------------------------------

Release 1.6 repairs the APB bridge after a ``presetn`` pulse and the
handling of a copy of a flushed record (specification section 21, interface
sections 1.3, 4.2 and 4.3), and lays the repaired RTL out anew with spare
groups. The cases below were worked through against the repair and its
layout. Each is covered as stated. The limits are release 1.4's.

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - Item
     - Case
     - How the repair meets it
     - Covered by
   * - A-1
     - The drop term fires in a legal access.
     - It cannot. ``apb_psel`` and ``apb_penable`` stay high from the
       access's start until the edge that samples ``apb_pready``, and
       ``waiting`` clears on the edge that raises ``apb_pready``.
     - All twelve bench runs at RTL and gate level (sign-off's ``bench``
       and ``gatesim``).
   * - A-2
     - The abandoned access's acknowledge arrives on the edge of the drop,
       before ``abandoned`` is set.
     - ``apb_pready`` and ``apb_pslverr`` are gated by the drop term as well
       as by ``abandoned``.
     - ``apb_abandon``, with one-edge pulses at every edge of each waiting
       access.
   * - A-3
     - The next access toggles the request before the old acknowledge has
       returned, which sets the request equal to the acknowledge and ends
       the new access at once.
     - ``waiting`` stays set until the old acknowledge returns, so the next
       access is taken only after it.
     - ``apb_abandon``, with pulses that span no edge in every gap of each
       waiting access (longest access 13 edges).
   * - A-4
     - The pulse also reaches the APB half's reset after the drop.
     - The reset clears ``waiting`` and ``abandoned`` with the request
       toggle, and the core half is reset after it as before.
     - ``apb_abandon``, with one-edge pulses at every edge, and
       ``apb_reset``.
   * - A-5
     - The bound on an access's length changes.
     - Interface section 1.3 gives the new bound.
     - ``apb_abandon``, which checks it at 4 ``clk`` periods a ``pclk``
       period, and its bad case, the bound lowered by one edge, which
       fails.
   * - F-1
     - The bits of flushed records are left set until the head load.
     - A copy that arrives during the flush finds its bit set and is a
       duplicate. The flush reads each slot once, so a set bit behind the
       flush is not read again.
     - ``flush_copies``, and the model's tests.
   * - F-2
     - The head load's row clear meets a set or a release clear of the same
       queue.
     - It cannot: the queue is disabled and counted as flushing from the
       flush's start, the flush waits 4 cycles for verdicts past the check
       stage, and a flushing queue takes no queue release. The clear has
       priority in any case.
     - ``flush`` and ``flush_copies``, and the equivalence proof.
   * - F-3
     - The missing head arrives during the flush.
     - Its slot was empty, so it is discarded as a verdict of a disabled
       queue and its buffer is returned once.
     - ``flush_copies``.
   * - F-4
     - A new head inside the old window lets a copy of a released tag in
       the new window be taken again (every release).
     - Documented as a rule for software (interface section 4.2): a new
       head at least ``WINDOW_DEPTH`` past the old one while copies can
       arrive.
     - The model's test of a released tag in the new window.
   * - F-5
     - The check stage no longer takes a flushed slot as cleared, and the
       intake loses the flush grant and slot ports.
     - The layout is made from the repaired RTL, and no other logic
       changes.
     - Sign-off's ``equiv`` and ``rtl``: the layout proved equal to the
       synthesised netlist and to the repaired RTL.
   * - L-1
     - Spare flops land just outside the routed registers' window after the
       first layout.
     - The tree stage holds each spare flop to a band of -12 to +13 ps
       around the registers' mean, where a leaf in reach allows
       (specification section 21.3).
     - The project's spare arrival report (``make rp-spare-arrivals``) and
       its bad case.
   * - L-2
     - A spare flop behind the bridge's response gate left its next state
       undecided in sign-off's ``equiv``.
     - The leaves behind the bridge's access and response gates take no
       spare flop.
     - Sign-off's ``equiv`` on the release's layout.
   * - L-3
     - With the band, more spare flops sit behind clock gates than in
       release 1.4.
     - A change that needs a free-running flop takes one whose spare map
       entry names no gate.
     - Open. The Verdict Engine Release 1.6 gives the count.

1.13 Release 1.7, classification in the cycle of the head load
----------------------------------------------------------------

Release 1.7 takes the queue's enable and flushing bit in the arbitrate
cycle, with the valid row and the head, so that the check stage classifies
each verdict by the state of one cycle (specification sections 5.2, 7 and
21.2, interface section 4.2). The cases below were worked through against
the change. Each is covered as stated. The limits are release 1.4's.

.. list-table::
   :header-rows: 1
   :widths: 6 30 34 30

   * - Item
     - Case
     - How the repair meets it
     - Covered by
   * - H-1
     - A late verdict for an empty slot of the old window is granted in the
       cycle of the head load, with the queue enabled during the flush.
     - Its enable term is taken in that cycle, while the queue flushes, so
       it counts as disabled. It is discarded and its buffer is returned
       once.
     - ``flush_load`` at depths 64 and 32, which fails on release 1.6's RTL,
       and the model's tests.
   * - H-2
     - Such a verdict is granted in the cycle after the head load.
     - It reads the new head and the cleared row. Its tag lies behind the
       new head, so it is a duplicate and its buffer is not returned.
     - ``flush_load``, which requires the outcome to change once, from
       returned to duplicate, across its offsets.
   * - H-3
     - Such a verdict is granted in the cycle before the head load.
     - It counts as disabled, as in every earlier cycle of the flush.
     - ``flush_load``.
   * - H-4
     - Another term of the check stage mixes state of the arbitrate cycle
       with state of its own cycle.
     - The remaining terms were read in the check stage. The release
       correction applies the release granted in the arbitrate cycle, the
       in-flight term takes the result of the verdict that was in the
       check stage in that cycle, and the discard count is a counter with
       its own bypass, which classifies nothing.
     - Stated analysis of the check stage, with ``window``, ``duplicates``
       and ``flush_copies``.
   * - H-5
     - A ``QUEUE_ENABLE`` write now takes effect at the grant, one cycle
       earlier than at the check.
     - Interface section 4.2 gives the rule from the grant. A verdict
       accepted just before the queue is disabled still sets its bit before
       the flush probes it, since ``HEAD_WRITE`` is accepted only while the
       queue is disabled and the flush waits 4 cycles.
     - ``flush``, ``flush_copies`` and ``registers``.
   * - H-6
     - A verdict is granted in the cycle in which ``HEAD_WRITE`` starts the
       flush.
     - The queue's bit of ``QUEUE_ENABLE`` is clear in that cycle, since
       the write is accepted only then, so the verdict counts as disabled.
     - ``flush`` and ``flush_copies``.
   * - H-7
     - The change is laid out anew and the layout differs from release
       1.6's.
     - Release 1.6's stages and settings on the repaired netlist. The
       layout is proved equal to the repaired RTL.
     - Sign-off's ``equiv``, ``rtl`` and every other check on the release's
       layout (Verdict Engine Release 1.7).

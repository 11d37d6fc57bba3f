.. ----------------------------------------------------------------------------
.. verification.rst  Testbench runs, their checks and measured figures
.. ----------------------------------------------------------------------------

=============================
Verdict Engine Verification
=============================

This document records the verification of release 1.0 in sections 1 to 6
and what release 1.1 changes in section 7. Sections 1 to 6 hold for both
releases except where a statement names one of them. Section 8 gives the
1,100 MHz grade (release 1.2) and section 9 the derivative with a 32-entry
window (release 2.0). Sections 10 to 13 give releases 1.3 to 1.6.

1 Testbench
===========

The block is verified by one self-checking top-level testbench,
``tb/verdict_engine_tb.sv`` (top ``verdict_engine_tb``, instance ``dut``),
written from the specification and the interface specification without
reference to the RTL. It drives the four completion ports, the four dispatch
outputs and the APB port on its own clock, and runs once for each ``+test``
value below. The same file runs in Verilator (``--binary --timing``) and in
the four-state simulator from the project root.

``clk`` runs at the period given by ``+period_ns`` (1 ns in ``func``).
``pclk`` runs at 10 ns, offset 2.7 ns from ``clk`` so that the two clocks
have no fixed phase. Inputs change 0.2 of a period after the rising edge
that samples them, and outputs are sampled at the rising edge.

1.1 Scoreboard
--------------

Every verdict carries a buffer handle that no other verdict uses. When a port
accepts a verdict, the testbench records its expected fate from the
specification: the output and the exact word it leaves with, a buffer return
on buffer free, or nothing for a duplicate. Every word that leaves is looked
up by its handle and removed, so a record that leaves twice, leaves on the
wrong output, leaves with a wrong word or never leaves is reported. Words of
one queue must leave each output in increasing tag order. Buffer returns are
not ordered.

Where the order of two verdicts is free (copies of one tag offered on two
ports in the same cycle), the copies form a group of which exactly one must
leave and the others never.

The testbench keeps its own copy of the maps, the packet and byte counters
and the discard counters. Counter values read with the block quiet must equal
that copy. A counter read during traffic must lie between the count of words
that had left when the read started and the count of verdicts accepted when
it ended.

1.2 Checks in every run
-----------------------

The following hold in every run, in every cycle after the first reset has
acted. Output words are judged from the end of the first sweep, since before
the reset acts they come from the power-up state.

* No ``cmpN_ready`` and no output ``valid`` is unknown, and neither is
  ``apb_pready`` during an access, nor ``apb_pslverr`` or the read data of a
  successful read when ``apb_pready`` is high.
* An output that is not taken holds its ``valid`` and its word until the
  transfer.
* While an output's ``valid`` is low, its data equals the last word
  transferred on it (interface specification, section 1.3). The check starts
  at each output's first transfer after a core reset, since the data is
  undefined before it and a reset loses the word.
* From the fourth ``clk`` edge after ``rst_n`` falls until 256 cycles after
  it rises, every ``cmpN_ready`` and every output ``valid`` is low. The
  completion ports offer a verdict and every output is ready during that
  time, so any transfer is seen. The three edges allowed after ``rst_n``
  falls are the latency of the two-flop synchroniser and the reset register.
* From the fourth ``pclk`` edge after ``presetn`` falls, no APB access
  completes.
* Every APB access completes within 400 ``pclk`` cycles.
* A watchdog ends the run at 250,000 core cycles (400,000 for ``counters``).
* No record accepted before a core reset leaves after the reset has acted.

A run passes when its last line is ``BENCH PASS``. Each failure prints a line
starting ``BENCH FAIL`` with the cycle, and the last line is then
``BENCH FAIL``.

2 Runs
======

2.1 Run list
------------

The runs are listed below with what each one checks. Every run starts with
both resets low, releases them, waits for ``STATUS.READY`` and reads ``ID``
and ``CONFIG``. The window depth is taken from ``CONFIG``, so the runs hold at
any ``WINDOW_DEPTH`` from 32 to 64.

==================== =========================================================
Run                  Checks
==================== =========================================================
``workload``         Random traffic on all four ports over all 32 queues, tags
                     shuffled in blocks of 16, every return code and map case,
                     ports that change their offered word before a transfer;
                     then the aligned-queue pattern (queue ``q`` at tag
                     ``r - q`` mod 8 in round ``r``). Map writes and counter
                     reads run on APB throughout. Prints
                     ``FIGURE verdicts_per_kcycle`` over 15,500 cycles and
                     fails below 900; the aligned phase alone must also reach
                     900.
``latency``          One verdict that is its queue's next tag, no other
                     traffic, outputs ready. Prints ``FIGURE latency_cycles``
                     from the accepting edge to the output transfer edge and
                     fails above 12. Also measures the transmit, device and
                     CPU redirect and buffer free paths and a head tag that
                     releases five stored tags.
``core_reset``       ``rst_n`` alone in mid-traffic with bursty readies, while
                     a map read waits for the core: the read ends with
                     ``PSLVERR`` or with the old entry. Accesses during the
                     reset, in the first ``pclk`` cycle after it and during
                     the sweep end with ``PSLVERR``. After the sweep the maps,
                     counters and heads read 0 and every queue is enabled.
                     Traffic then runs from fresh heads.
``apb_reset``        ``presetn`` alone with traffic running: one-cycle pulses
                     after one to six accesses at three gaps, longer pulses,
                     and pulses during a map write, a map read and a counter
                     read that wait for the core. The access in the first
                     ``pclk`` cycle after each pulse returns the right value.
                     An interrupted map write leaves the old or the new entry.
                     No verdict is lost.
``backpressure``     Each output held low for 400 cycles in turn, random and
                     bursty readies, then traffic to one output at a time
                     with its ready falling at each of 12 offsets after
                     sustained flow.
``window``           A stalled queue takes tags ``h+1`` to ``h+W-1``; ``h+W``,
                     ``h+W+1``, ``h+32767`` (twice) and ``h+2^k+k`` for ``k``
                     from 7 to 14 return their buffers;
                     ``h+32768``, ``h-1`` and a stored tag are duplicates.
                     The same edges across the 16-bit wrap (head set to
                     ``65536-W/2``). A disabled queue returns in-window and
                     ahead verdicts, a copy of a returned verdict returns
                     too, and a released tag stays a duplicate.
                     24 returns against a blocked buffer free.
``duplicates``       A copy of a verdict at every spacing from 0 to 10 cycles
                     behind the original, for an original that leaves at once
                     and for one stored behind a missing head, on the same
                     and on another port; a copy 40 cycles later; two copies
                     behind one original; four copies in one cycle.
``bank_conflict``    Four queues with equal ``queue[2:0]`` in lock step, then
                     two, each holding 4 to 12 tags ahead of a missing head
                     when the head and a stream of writes to the same banks
                     arrive. Every record leaves once. Then a head write to
                     every queue, to a tag whose ``tag[2:0]`` is 2, so that
                     the new head lies in bank ``queue[2:0] + 2``. Each
                     queue stores the eight tags after its head, and the
                     head arrives among copies of a tag behind another
                     queue's head, offered on all four ports, which write
                     the bank of ``head+7`` in every cycle. The seven tags in
                     other banks leave during those writes and ``head+7``
                     after them.
``counters``         65,500 packets of 65,535 bytes into one byte counter. The
                     low half is read with the block quiet just below the
                     carry out of bit 31, traffic carries the counter past
                     2^32, and the high half read during that traffic returns
                     the snapshot. Pairs read during traffic lie within
                     bounds. A low read of another counter replaces the
                     snapshot.
``flush``            Tag 0 of queue 7 lost, tags 1 to ``W-1`` stored with a
                     few gaps and every return code. ``HEAD_WRITE`` on the
                     enabled queue ends with ``PSLVERR``. After disable, an
                     empty slot returns its buffer and a stored tag is a
                     duplicate. With buffer free blocked the flush is seen
                     in ``STATUS.FLUSH_BUSY``, ``HEAD`` keeps the old head, a
                     second ``HEAD_WRITE`` ends with ``PSLVERR``, and the
                     queue, enabled again, still returns its verdicts. Every
                     stored record leaves on buffer free in tag order, counted
                     as drop, the head reads the new value, an empty queue
                     flushes too, and traffic from the new heads leaves no
                     stale record. Then a full window flushed while every
                     other queue is offered at full rate on all four ports
                     (section 2.2).
``registers``        Reset values, ``paddr[1:0]`` ignored, ``PSLVERR`` and
                     zero data for twelve unmapped addresses, ``PSLVERR`` for
                     writes to nine read-only registers with the values kept,
                     map entries with all bit patterns, ``QUEUE_ENABLE``,
                     return codes 0 to 7, valid and invalid device and CPU
                     entries, and a map write seen by the next lookup. Then a
                     head write to every queue, each flushing one to three
                     stored records of that queue, and the discard and packet
                     counters of every queue and class, each driven to its
                     own count.
==================== =========================================================

The table gives the runs of release 1.0. In release 1.1 every run expects a
redirect whose map entry is invalid on host receive (section 7.1), the
``core_reset`` run adds a check after the sweep (section 7.5), and the
testbench adds the ``map_race`` run (section 7.3).

2.2 Flush under load
--------------------

Flush steps rank above queue releases and take at most every other release
slot (specification section 6.1). The last phase of ``flush`` stores the
``W - 1`` tags after a lost head of queue 7, with a gap every ninth tag, and
disables the queue. The other 31 queues are then offered random traffic on
all four ports with every output ready, and no map access or counter read
takes a slot. They must move 0.9 verdicts a cycle over 600 cycles before the
head write. The bounds below follow from the specification, with ``W`` the
window depth.

* Slot spacing. The flush visits its slots two cycles apart (section 7). A
  stored record is read from its bank, and the read waits while the check
  stage writes that bank (section 4.2). Random traffic writes a given bank
  about one cycle in eight, so the bench allows ``W/2`` cycles of such
  waits. The first and the last flushed record must leave no more than
  ``2 x (slots between them) + W/2`` cycles apart, 156 at a depth of 64.
* ``FLUSH_BUSY``. The flush has started by the time its first record leaves.
  From then it needs at most the 4-cycle wait, two cycles for each of the
  ``W`` slots, the ``W/2`` allowance and 8 cycles from the last slot to
  ``FLUSH_BUSY`` falling, 172 cycles at a depth of 64. A ``STATUS`` read
  that starts that many cycles after the first flushed record left must
  read ``FLUSH_BUSY`` low, and every flushed record must have left on buffer
  free by then. The bench makes one read at that cycle rather than polling,
  because an APB read takes about 80 core cycles and a poll would let the
  flush run that much longer unseen.
* Other queues. Between the first and the last flushed record the other
  queues must leave at least one word for every two cycles, less eight for
  cycles in which no other head may be released.

Every flushed record leaves once on buffer free in tag order, counted as
drop, the head reads its new value, and the queue then runs from it. Run on
the RTL from before flush steps were ranked above queue releases, the phase
breaks the spacing and ``FLUSH_BUSY`` bounds.

2.3 Plusargs
------------

The bench entry of ``design.json`` lists the eleven runs as
``+test=workload``, ``+test=latency``, ``+test=core_reset``,
``+test=apb_reset``, ``+test=backpressure``, ``+test=window``,
``+test=duplicates``, ``+test=bank_conflict``, ``+test=counters``,
``+test=flush`` and ``+test=registers``. The testbench of release 1.1 has
twelve runs, which its design file lists as these eleven and
``+test=map_race``. ``+seed=N`` changes the random traffic and ``+trace``
prints one line for each accepted verdict, output word, APB access and reset.
In release 1.1 ``+trace`` also prints a line ``TRACE APB S`` with the address
and data when a write access starts.

3 Cross-check with the reference model
======================================

``model/verdict_engine_model.py`` is a transaction-level model of the whole
block written from the specification. ``tests/test_verdict_engine_model.py``
exercises it on directed cases (window edges and the 16-bit wrap, duplicates,
redirects with valid and invalid entries, codes 5 to 7, flush, snapshot,
register errors, core reset).

``tests/check_trace.py`` runs the model on a ``+trace`` log, in the order in
which the testbench saw the transfers, and compares what left the block for
each output and queue, returned buffers as a set, and the APB reads that do
not race with traffic. ``tests/cases/trace_bad_order.log`` holds a trace in
which two tags leave out of order and a returned buffer never leaves, and
``tests/test_check_trace.py`` shows that the check fails on it. To repeat the
check on a built testbench::

    python3 tests/check_trace.py --run BENCH_BINARY workload core_reset window flush

The ``duplicates`` run cannot be cross-checked, because the testbench does not
see which of several copies offered in one cycle the intake granted first.
Section 7.5 gives the changes of release 1.1 to the model and the trace
check.

4 Results
=========

The results in this section are those of release 1.0. Section 7 gives those
of release 1.1.

4.1 Runs on the RTL
-------------------

The results below are from the RTL of commit ``a601054`` and the testbench
of commit ``1d5e89f``, at ``+period_ns=1``. Times are wall-clock seconds of
the built Verilator model, one run at a time on a machine busy with other
jobs. The sign-off bench check timed the eleven runs together at 16.5 s to
19.3 s in three checks on that machine, and took 67 s to 81 s with the
build. Run back to back on the same machine, the eleven runs took 13.2 s and
13.7 s, against 11.1 s and 14.0 s for the testbench before the flush under
load and the bank run's head writes, which add 8% to the core cycles.

==================== ======== ============ ========== ==================
Run                  Result   Core cycles  Verilator  Four-state
==================== ======== ============ ========== ==================
``workload``         pass     32,422       1.4 s      pass
``latency``          pass     11,912       0.5 s      pass
``core_reset``       pass     28,112       0.9 s      pass
``apb_reset``        pass     20,602       0.7 s      pass
``backpressure``     pass     36,932       1.2 s      pass
``window``           pass     10,752       0.4 s      pass
``duplicates``       pass     40,732       2.2 s      pass
``bank_conflict``    pass     41,742       1.5 s      pass
``counters``         pass     76,222       2.8 s      pass
``flush``            pass     14,862       0.5 s      pass
``registers``        pass     36,572       1.1 s      pass
All runs                      350,862      13.2 s
==================== ======== ============ ========== ==================

The eleven runs also passed with seeds 2 to 6, and once on a copy of the RTL
with ``WINDOW_DEPTH`` set to 32. The model cross-check passes on the traces
of ``workload``, ``latency``, ``core_reset``, ``apb_reset``,
``backpressure``, ``window``, ``bank_conflict``, ``counters``, ``flush`` and
``registers``.

The full-load phase of ``flush`` measured the following at a depth of 64,
over seeds 1 to 60.

=================================== ================ ===============
Figure                              Measured         Bound
=================================== ================ ===============
Other queues before the head write  0.96 to 1.00     at least 0.9
First to last flushed record        125 to 138       156 cycles
Words of other queues between them  63 to 76         half, less 8
=================================== ================ ===============

The sign-off gate-level check of run 007 ran the eleven runs of the
testbench of commit ``1d5e89f`` on the synthesized netlist and on the routed
netlist, each from three random power-up states and from all ones, and every
run passed (22 items).

4.2 Mutants
-----------

The sign-off mutant check, run with these eleven runs, caught 29 of 30
mutants drawn over all modules and 19 of 20 in control logic, and proved two
more in each draw to change no output. The draw was the same as with the
testbench before these additions, which caught 28 and 18. The table gives
each mutant that survived that testbench, and what answers it now.

.. list-table::
   :header-rows: 1
   :widths: 8 30 40 22

   * - Mutant
     - Change
     - Effect
     - Now
   * - 101, control
     - ``output_fifo.sv:43``, the CPU output's head register loads while
       the FIFO takes no word.
     - ``cpu_data`` changes while ``cpu_valid`` is low.
     - Caught in ``latency`` by the idle data check (section 1.2).
   * - 26, all
     - ``reorder_tracker.sv:368``, a head write on queue 29 sets bank 6 in
       the queue's head bank beside the right bank.
     - Queue 29 is left out of release while bank 6 is written, although
       its head lies in another bank. Records still leave in order and from
       the right bank, so only their timing changes.
     - Caught in ``bank_conflict``, where queue 29's tags in banks 7 and 0
       to 5 wait for the writes to bank 6.
   * - 9, all
     - ``record_bank.sv:19``, the chip enable of bank 4 held high.
     - Every idle cycle reads bank 4 again at the row in its input register.
     - Survives. No output can show it, see below.
   * - 90, control
     - ``statistics.sv:71``, the statistics read flag set instead of
       cleared during core reset.
     - One extra counter update when the reset ends.
     - Survives. No output can show it, see below.

Mutants 9 and 90 were judged from the text of the mutated RTL. Neither
can be seen at an output, so neither has a test, and the check's bars allow
them.

Mutant 9 only adds reads of bank 4 in cycles in which the bank is idle.
The record register takes a bank's read data only on the edge after a
granted read of that bank, and an extra read changes the read data on that
edge at the earliest, so the record register never sees it. Writes are
unchanged, since the write enable is. Only read power changes.

Mutant 90 makes one update write on the second edge after the core reset
ends, to the counter entry that the read stage held. The initialisation
sweep then writes zero to every counter entry, starting on the third edge,
and until it ends no record is released and every APB access ends with
``PSLVERR``.
The stray value is therefore overwritten before any read can see it.

4.3 Figures
-----------

The two figures that the specification bounds were measured as follows.

========================= ======== ======== =========================
Figure                    Measured Limit    Run
========================= ======== ======== =========================
``verdicts_per_kcycle``   988      >= 900   ``workload``
``latency_cycles``        10       <= 12    ``latency``
========================= ======== ======== =========================

The aligned-queue phase alone reached 988 verdicts per 1000 cycles. Every
next-tag path (host, transmit, both redirects, buffer free) took 10 cycles.

5 Project checks
================

``make checks`` runs the project's own checks on the final layout, each of
which the sign-off command does not make. ``make checks-bad`` runs each on a
bad input kept under ``tests/cases/`` and passes only when the check fails
there. The table gives each check and its result in run 009.

====================== ========================================= =================
Check                  What it holds                             Run 009
====================== ========================================= =================
``check-rules``        clock trunks on M6 and M7, one site of    0, 0, 0 misses
                       padding beside cells with five or more
                       signal pins, every fourth M6 and M7 track
                       empty
``check-cell-mix``     SLVT share at most 32%, utilisation       2.2%, 58.5%
                       reported against the 52% floorplan
``check-clock-tree``   insertion at most 350 ps and skew with    280.6 ps, 77.8 ps
                       OCV at most 80 ps at SS over every
                       register and macro clock pin, on
                       sign-off's parasitics, port registers
                       against the mean reported
``check-scan``         chain lengths at most 400, and a shift    32 chains, 0 bits
                       through every chain on the final netlist  wrong
                       with the kit's cell models
``check-reset-x``      four-state run of the RTL from an unknown 0 unknown samples
                       start, no control output unknown after
                       either reset, the sweep or traffic
``check-abstract-lef`` every reserved M6 and M7 track open in    1,241 tracks
                       the hand-off LEF, every pin with a gap,   open, 877 pins
                       nothing past the outline
====================== ========================================= =================

The views are compared with the block by two runs that ``make signoff``
also makes. ``make model-correlation`` times each timing model against the
flat block and fails on a difference over 2 ps, and ``make sdc-correlation``
times the standalone SDC against the project's constraints and fails on a
slack difference over 1 ps or any difference in endpoint counts. Each has a
bad input (``model-correlation-bad``, ``sdc-correlation-bad``) that needs the
routed layout, so neither runs in CI.

6 Not checked
=============

The following are not checked by the testbench. An item that holds for one
release only names it.

* Scan: ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.
* Clock ratios other than 10 ns ``pclk`` against the ``+period_ns`` core
  clock. In release 1.6 ``apb_abandon`` also runs ``pclk`` at 4, 5, 6.5, 8
  and 12 core periods (section 13.1).
* In release 1.0, a map write that changes an entry while records using it
  are in flight. Map writes in traffic go to entries that no verdict uses or
  rewrite the same value, and a changed entry is looked up only after the
  write completes. In release 1.1 the ``map_race`` run checks such writes,
  one at a time (section 7.3).
* In release 1.1, a record in flight across two writes in a row to the same
  key. The testbench and the model give it only the entries before and after
  the first write as outcomes, and no run makes such writes, since
  ``map_race`` waits for the block to be quiet between steps. Map writes in
  the random traffic of the other runs are made as in release 1.0.
* In release 1.1, the host FIFO's fill as such. The ``backpressure`` run
  shows a full FIFO at the port as eight host words back to back after
  ``host_ready`` rises, which a FIFO with fewer words and more on their way
  to it would also give. The 40 cycles for which ready stays low leave no
  word on its way, which only a probe inside the block, not kept in the
  testbench, confirmed (section 7.4).
* In release 1.1, the end of the window in the trace check. The check closes
  the window of a map write at the write's completion line, which the
  testbench prints up to about one core cycle after ``apb_pready``. The trace
  check therefore accepts either entry for slightly longer than the
  testbench does.
* In both releases, the map entry after a map write cut off by ``presetn``.
  The testbench's copy of the map keeps the old entry, although the block
  may have performed the write, until the entry is read back. The
  ``apb_reset`` run reads back the device entry that it writes in this way,
  but not the CPU entry, and looks up neither.
* Wrapping of the discard counters at 2^32 and of the statistics counters at
  2^64.
* The exact cycle at which ``FLUSH_BUSY`` falls and the 4-cycle wait before
  a flush. The ``flush`` run bounds the fall from above only.
* Structural properties (every ``ready`` a register output, no logic between
  a port and its register), which the timing checks cover.

7 Release 1.1
=============

Release 1.1 changes one dispatch rule (specification, section 15). A
redirect whose map entry is invalid leaves on host receive as a PASS
descriptor and is counted as pass, where release 1.0 returned its buffer on
buffer free and counted it as drop (interface specification, section 2.4).
The RTL, the testbench and the reference model of release 1.1 are those of
release 1.0 with the changes of the ECO applied. This section gives what
these changes do to the verification, and the results of release 1.1.

7.1 Changed expectations
------------------------

When a port accepts a redirect whose entry in the testbench's copy of the
maps is invalid, the testbench of release 1.1 expects it on host receive
with the descriptor of a PASS. The return code is 2, the target 0 and bit 88
clear, and the other fields come from the verdict (interface specification,
section 2.2). The whole 96-bit word is compared, as for every other
descriptor, which is the check asked for by finding E-3 (Design Review
Findings, section 1.6). The record counts one packet and its length in the
pass class of its queue.

The expected outcome of a record is worked out from the copy of the maps
when a port accepts the verdict, so a map write acknowledged after the
verdict was made and before it was accepted is followed. The device and CPU
misses of the random traffic, on keys 8 to 15, and the redirects on invalid
entries in ``registers`` follow the new rule. No other check was changed.

7.2 Map writes racing with lookups
----------------------------------

A map write takes effect at some release slot while its APB access is
outstanding, and no port shows which. A redirect on the written map and key
that is in the block during the access may therefore read either entry, and
it leaves and is counted by the entry it read. Among these redirects of one
queue, taken in tag order, the outcome changes from the old entry to the new
one at most once (interface specification, section 4.2). Finding E-1 of the
design review asks the testbench and the model to accept either outcome
under this rule.

The testbench of release 1.1 keeps a window for each map write. The window
opens when ``apb_psel`` rises and closes when ``apb_pready`` is sampled
high, and the copy of the map then takes the new entry unless ``presetn``
cut the access off or it ended with ``PSLVERR``. A redirect on that map and key that is in the block
when the window opens, or that a port accepts while it is open, is expected
with either entry, unless both entries give the same word on the same output.
Its packet and byte counts are pending in both classes until it leaves, and
then follow the outcome seen, so the counter bounds of section 1.1 hold for
either outcome. For each queue and write, the run fails when a record reads
the old entry after an earlier tag of the same queue read the new one.

In release 1.0 the copy of the map took a new entry when the access
completed, with no window, and no run looked up an entry while a write
changed it (section 6).

7.3 Run ``map_race``
--------------------

The ``map_race`` run steps the send time of redirects across a map write to
their key. Key 40 of each map is written 40 times from invalid to valid with
a new target and 40 times from valid back to invalid, a pair for each
offset, so 160 steps in all. Each step takes the next queue in turn and does
the following:

* It stores tags ``h+1`` and ``h+2`` of the queue, redirects on key 40,
  behind the missing head ``h`` before the write starts.
* It sends the head, also a redirect on key 40, at the step's offset of 0 to
  39 cycles after the access starts, which releases all three tags.
* In the same cycle it sends a redirect on key 41 of the same map and one on
  key 40 of the other map, both valid and unchanged, which must leave with
  their exact words.
* After the acknowledge it sends tag ``h+3``, which must read the new entry,
  and it reads the entry back over APB.

At the end the pass and redirect counters of all 32 queues are read, and
every counter of every ninth queue. The run fails if no racing lookup read
the old entry or none read the new one, so that a sweep that misses the
write's slot cannot pass.

The outcomes of the three racing tags in run 010 are given below by the
offset of the head. They were the same for both maps and for both
directions of the write.

================== ================================================
Offset (cycles)    Entry read by the three racing tags
================== ================================================
0 to 23            old
24 and 25          old, then new in tag order
26 to 39           new
================== ================================================

Of the racing lookups in run 010, 300 read the old entry and 180 the new.

The run ends with misses and PASS verdicts back to back on one queue, which
since release 1.1 update the same pass counter in consecutive cycles
(finding E-8 of the design review). Eight tags of queue 13 wait behind its
missing head, alternately PASS and a miss on key 8 of the device and the CPU
map, and the head then releases all nine in consecutive slots. Each tag must
leave one cycle after the one before it. This is done twice, once with a
PASS at the head and once with a miss, and the queue's counters of all four
classes are read over APB before and after. The pass class must gain exactly
the 18 packets and their 7,650 bytes, and the other classes nothing.

7.4 Host receive full of misses
-------------------------------

Release credit is granted before the map lookup decides a redirect's
output, so it counts every token in flight against all four FIFOs (finding
E-5 of the design review). Release 1.1's ``backpressure`` run adds a phase
in which the host FIFO fills with misses alone. For each map in turn, the
traffic is misses on that map to queues 0, 8, 16 and 24 at full rate, and
``host_ready`` falls at each of 12 offsets after the traffic starts and
stays low for 40 cycles. When ready rises, the testbench counts the host
words that leave on consecutive edges. The credit returns a cycle after the
first word leaves and a new release takes six edges to reach the port, so
the first eight words can only be words that waited when ready rose. The run
fails unless at least eight leave back to back, the depth of the FIFO with
its output register (specification, sections 2.4 and 6.2). The pass packet and byte
counters of the four queues are then read over APB.

=================== =========================================================
Map                 Host words back to back after ready rose, 12 offsets
=================== =========================================================
Device              87 to 98
CPU                 79 to 99
=================== =========================================================

The figures exceed eight because the stored misses leave right after the
words that waited. With the credit limit one entry short, every count is 7
and all 24 phases fail. A probe of the FIFO occupancy, made in a copy of the
testbench and not kept since the testbench does not reach inside the block,
saw eight words in the FIFO, the credit closed and no token in flight at all
24 rises of ready. The FIFO had filled 8 to 11 cycles after ready fell. Every word written into the host
FIFO in this phase is a miss, so the entry that fills it is always a miss
released one entry from full (finding E-6).

7.5 Redirects after a core reset
--------------------------------

The sweep after a core reset leaves every map entry invalid, so in release
1.1 every redirect reaches the host until software reloads the maps
(finding E-2, and interface specification, section 4.3). In release 1.1 the
``core_reset`` run checks this after the sweep and before the maps are loaded
again. It sends 8 redirects to each of queues 1, 6, 11, 16, 21, 26 and 31, on
keys 0 to 7 of the device and CPU maps in turn, which were valid before the
reset. Every one must leave on host receive as a PASS. Each of these queues
must then read 8 packets and 800 bytes in the pass class, and no packet in
the redirect or drop class. The traffic from fresh heads of section 2.1
follows, with the maps loaded.

7.6 Reference model and trace check
-----------------------------------

In release 1.1 the model's ``action()`` sends a redirect with an invalid
entry to host receive as a PASS descriptor counted as pass. Three calls
follow the rule of section 7.2:

* ``start_map_write`` opens the window of a write, and marks the redirects on
  its key that are released and have not yet left.
* ``end_map_write`` closes the window of an access abandoned by ``presetn``.
  The window of a completed write closes when the model performs the write.
* ``settle`` keeps the outcome that the block showed for a racing record,
  moves its counts to that class, and reports a record that read the old
  entry after an earlier tag of its queue read the new one.

``tests/check_trace.py`` marks the key of a map write from its
``TRACE APB S`` line to its completion line. The directed tests add a miss
on each map, a redirect after the core reset sweep, racing lookups that take
either entry, a switch from the new entry back to the old, a write that
marks records still in the block and an abandoned write. The trace check's
tests add racing traces with each allowed outcome, a switch back to the old
entry, counters that do not follow the outcome seen, and a racing trace
without its start line.

On the source of release 1.1 the 34 tests of the model and of the trace
check pass. On the testbench that run 012 built, the trace check passes on
the eleven runs that can be cross-checked, ``map_race`` and the host phase
of ``backpressure`` among them. As in release 1.0, ``duplicates`` cannot be
cross-checked. With its ``TRACE APB S`` lines taken out, the ``map_race``
trace of run 010's testbench gave 240 problems, so the marking is what lets
that run pass. To repeat the check from the
source of release 1.1::

    python3 tests/check_trace.py --run BENCH_BINARY workload latency core_reset apb_reset backpressure window bank_conflict counters flush registers map_race

7.7 Runs on the RTL
-------------------

The results of release 1.1 are those of sign-off run 012, on the RTL,
testbench and model of release 1.1 at ``+period_ns=1``. Every check of run
012 that applies passed, and all twelve runs of the testbench passed. The
table gives each run. Times are the wall-clock seconds of the built
Verilator model from each run's log, while the rest of sign-off ran on the
same machine. The gate-level column is run 012's gate-level check, which ran
the twelve runs on the synthesized and on the routed netlist, each from
three random power-up states and from all ones, and passed all 24 items.

==================== ======== ============ ========== ==================
Run                  Result   Core cycles  Verilator  Gate level
==================== ======== ============ ========== ==================
``workload``         pass     32,422       1.2 s      pass
``latency``          pass     11,912       0.4 s      pass
``core_reset``       pass     30,762       0.8 s      pass
``apb_reset``        pass     20,602       0.6 s      pass
``backpressure``     pass     42,392       1.5 s      pass
``window``           pass     10,752       0.4 s      pass
``duplicates``       pass     40,732       0.9 s      pass
``bank_conflict``    pass     41,742       1.0 s      pass
``counters``         pass     76,222       2.1 s      pass
``flush``            pass     14,882       0.4 s      pass
``registers``        pass     36,572       0.8 s      pass
``map_race``         pass     57,092       1.3 s      pass
All runs                      416,084      11.5 s
==================== ======== ============ ========== ==================

Sign-off's ``bench_cycles`` figure is the core cycles of ``workload``.
Against section 4.1, ``core_reset`` takes 2,650 more cycles for the check of
section 7.5. ``flush``, whose misses now leave on host receive, takes 20
more. ``backpressure`` takes 5,460 more (5,570 more than in run 010) for
the host phase of section 7.4, and ``map_race`` 4,510 more than in run 010
for the back-to-back case of section 7.3. The other runs take the same cycles.

Bench checks made while the changes were written, and not recorded, ran
each release's testbench on the other release's RTL. The testbench of
release 1.0 failed ``workload``, ``core_reset``, ``apb_reset``,
``backpressure``, ``flush`` and ``registers`` on the RTL of release 1.1,
each at its first miss. The testbench of release 1.1 failed those six runs
and ``map_race`` on the RTL of release 1.0.

7.8 Figures and coverage
------------------------

The figures and coverage of run 012 are given below.

========================= ======================= ======== ==================
Figure                    Run 012                 Limit    Run
========================= ======================= ======== ==================
``verdicts_per_kcycle``   988                     >= 900   ``workload``
``latency_cycles``        10                      <= 12    ``latency``
Line coverage             99.6% (523 of 525)      >= 90%   all twelve
Branch coverage           98.6% (217 of 220)      >= 90%   all twelve
========================= ======================= ======== ==================

The two lines and three branches not covered all lie in the APB bridge's
handling of an access that waits for a release slot (``apb_registers.sv``
lines 348 to 350 and 381), which release 1.1 does not change.

7.9 Mutants
-----------

The mutant check of run 012 ran with the twelve runs and drew the same
mutants as that of run 010, with the same results, which are given below.

=================== ============= ======== ==================== ===============
Draw                Caught        Limit    Proved to change     Survived
                                           no output
=================== ============= ======== ==================== ===============
All modules         29 of 30      >= 85%   2                    9
Control logic       19 of 20      >= 70%   2                    90
=================== ============= ======== ==================== ===============

Mutants 9 and 90 are the two survivors of section 4.2, in
``record_bank.sv`` and ``statistics.sv``, which release 1.1 does not change.
The reasoning given there holds for them in release 1.1, and neither can be
seen at an output.

The draw placed no mutant on the changed lines of ``action_dispatch.sv``,
lines 145 to 158 in release 1.1. Twelve mutants of those lines were
therefore made by hand, with conditions inverted and signals held at 0 or 1,
and run in a scratch copy of the testbench against the twelve runs. Each was
caught, by 7 to 12 of the runs. These mutants are not part of the committed
flow, and sign-off does not repeat them.

8 Release 1.2, the 1,100 MHz grade
==================================

Release 1.2 is release 1.1's RTL laid out at 909 ps, and its testbench is
release 1.1's, unchanged: the released testbench with the 1.1 patch, which
the specification's limits of the grade lock as well. No test was added.
The grade's sign-off (run 015) ran the bench and its checks on the grade's
configuration, with the core clock at 909 ps:

* ``bench``: the twelve runs passed, with 989 verdicts per 1,000 cycles and
  10 cycles of next-tag latency. The workload run took 33,989 cycles, where
  release 1.1 took 32,422. The bench's APB clock stays at 10 ns, so each APB
  access spans about 11 core cycles in place of 10; that reading of the
  difference was not traced further.
* ``coverage``: 523 of 525 lines and 217 of 220 branches, as release 1.1.
* ``mutants``: 29 of 30 and 19 of 20, the survivors those of release 1.1.
* ``gatesim``: the twelve runs on the grade's synthesised netlist passed from
  each of the four start states.
* ``equiv`` and ``rtl``: the grade's routed netlist is proved equal to its
  synthesised netlist and to release 1.1's RTL, 8,230 of 8,230 registers
  and 362 of 362 outputs, with ``scan_en`` at 0.

The project's scan shift and reset checks passed on the grade's layout
(``runs/hand_off_rules_1_2.txt``). CI runs the grade's lock, design and
bench checks on every landing.

9 Release 2.0, the derivative with a 32-entry window
====================================================

Release 2.0 is release 1.1's RTL with the top's ``WINDOW_DEPTH`` at 32, and
its testbench is release 1.1's, unchanged and locked. The testbench takes
the depth from ``CONFIG`` and the trace check takes it from the trace, so
both run at a depth of 32 without a change. One test was added, to the
model's tests.

9.1 Window rule
---------------

``tests/test_window_slow_head.py`` covers the window rule of the integration
notes (section 9.2) on the model. At depths of 32 and 64, and at heads of 300
and 65520 (across the 16-bit wrap), tags t + 1 to t + W - 1 of a queue wait
behind a head t that has not arrived. A verdict for t + W is then ahead of
the window: it is discarded, its buffer is returned on buffer free, the
queue's discard counter reads 1 and the head is unchanged. Once t arrives
the whole window leaves in order, and the same tag sent again is the head
and leaves at once. The test passes on release 1.0's model (28 model tests
in all) and on release 1.1's in the derivative's sources (38). On a copy of
release 1.1's model whose window compare was off by one (``>`` for ``>=``)
it failed in all four cases, with ``assert 'accepted' == 'ahead'``.

9.2 Runs with seeds 1 to 6
--------------------------

``make w32-bench-seeds`` builds the locked testbench once with the
derivative's RTL and runs each of its twelve runs with seeds 1 to 6 and
``+trace``, four at a time. A run passes when it ends with ``BENCH PASS``,
its trace gives a window of 32 and it prints its cycle count. Every trace but
those of ``duplicates`` (section 3) is then checked against release 1.1's
model with ``tests/check_trace.py``.

.. code-block:: text

   bench_seeds: PASS 72 runs at a window depth of 32, 66 traces match the model, 37 s

On a copy of the RTL with the intake's window compare off by one (``<=``
for ``<``) the six ``window`` runs failed (``BENCH FAIL handle 0100001f
left on output 1, expected 0``), and with the off-by-one model the trace
check of ``window`` failed while the testbench passed.

9.3 Sign-off checks
-------------------

The derivative's sign-off (run 018) ran the bench and its checks on the
derivative's RTL and netlist, with the core clock at 1.0 GHz:

* ``bench``: the twelve runs passed, with 988 verdicts per 1,000 cycles and
  10 cycles of next-tag latency. The workload run took 32,472 cycles, where
  release 1.1 took 32,422.
* ``gatesim``: the twelve runs passed on the synthesised and the routed
  netlist, each from three random start states and from all ones.
* ``equiv`` and ``rtl``: the routed netlist is proved equal to the
  synthesised netlist and to the derivative's RTL, 7,161 of 7,161 registers,
  362 of 362 outputs and 970 of 970 macro inputs, with ``scan_en`` at 0.

Coverage and mutants are given below beside release 1.1's, from ``signoff
run ... --only coverage,mutants`` on each release's sources.

=================== ============================ ============================
Figure              Release 1.1                  Release 2.0
=================== ============================ ============================
Lines               523 of 525 (99.6%)           523 of 525 (99.6%)
Branches            217 of 220 (98.6%)           217 of 220 (98.6%)
Mutants, all        29 of 30, 2 proved, 9        30 of 30, 2 proved
                    survived
Mutants, control    19 of 20, 2 proved, 90       19 of 20, 2 proved, 90
                    survived                     survived
=================== ============================ ============================

The uncovered lines are release 1.1's. Mutant 9 of release 1.1 lies on the
256-row bank, which the derivative does not build; its draw placed mutant 5
on the 128-row bank instead, and it was caught.

Mutant 90 survives, as in release 1.1 (section 4.2), and has no test,
since no output can show it. Two probes in a scratch copy of the RTL, not
kept, confirmed the reasoning of section 4.2 at a depth of 32. With the
mutant on, the stray update wrote counter 0 during the core reset and the
initialisation sweep wrote 0 over it on the next edge, before any read, and
the runs passed. On the design, no record was released and no counter slot
was taken while the sweep ran in any of the 72 seed runs. A bounded
equivalence run of the statistics unit against the mutant, with the sweep
and no release before ``core_ready``, found no difference up to step 169
before its time limit, and an unbounded proof did not finish in 15 minutes.
The mutant is therefore not proved equivalent, and it is listed as a
survivor.

10 Release 1.3, the low-power drop-in with gated macro clocks
=============================================================

Release 1.3 is release 1.1's RTL with a clock gate in front of each macro
clock pin, and its testbench is release 1.1's, unchanged and locked. Since a
gated edge is one on which the macro would have done nothing, the locked
testbench sees the same ports as in release 1.1 and cannot tell whether a
gate closes. One test was added for the gates.

10.1 Macro gate test
--------------------

``tests/release_1_3/macro_gate_tb.sv`` runs each gated wrapper kind of the
release (``record_bank`` at a window of 64, ``map_memory`` and
``counter_memory``, with the kit's gate model) beside its bare macro model on
the free-running clock, which is what release 1.1's wrapper is, under the
same constrained-random inputs: long idle runs with the other inputs
moving, random traffic, bursts of writes and then reads of the same rows,
reads held across idle runs, reads and writes of one counter row on one
edge, and ``test_enable`` low, high or toggling by phase. Every cycle the
read data and every memory word must be equal, and each gated clock must
rise once in a cycle whose enable or ``test_enable`` is high and never
otherwise. ``make lp-gate-test`` runs it with seeds 1 to 4, 50,000 cycles a
kind, in about 5 s.

.. code-block:: text

   macro_gate_tb: PASS seed 1: record_bank, map_memory and counter_memory equal release 1.1's read data and memory every cycle for 50000 cycles each, 110655 edges held back by the gates, 0 mismatches, 0 gate errors

Two bad cases show it failing. A bank gated by its write enable alone loses
its reads (``make lp-gate-test-bad``: 38,096 mismatches with release 1.1 on
seed 1). A counter write gate held open by its test enable changes no output
and fails on the gate's edges alone (``make lp-gate-test-open-bad``: 25,555
gate errors on seed 1). The equality holds only because the gate has no
delay in simulation; the delay that it has in the layout is timed as the
macros' input hold.

10.2 Sign-off checks
--------------------

The release's sign-off (run 020) ran the bench and its checks on the
release's RTL and netlist, with the core clock at 1.0 GHz:

* ``bench``: the twelve runs passed, with 988 verdicts per 1,000 cycles and
  10 cycles of next-tag latency. The workload run took 32,422 cycles, as in
  release 1.1.
* ``gatesim``: the twelve runs passed on the synthesised and the routed
  netlist, each from three random start states and from all ones.
* ``equiv`` and ``rtl``: the routed netlist is proved equal to the
  synthesised netlist and to the release's RTL, 8,244 of 8,244 register next
  states, 362 of 362 outputs and 978 of 978 macro inputs, with ``scan_en``
  at 0. The macro gates are proved as enables.
* ``coverage``: 523 of 525 lines and 217 of 220 branches, as release 1.1.
* ``mutants``: 29 of 30 and 19 of 20, with two of each proved equivalent
  and one of the first draw set aside by sign-off's rule.

Mutant 90 survives, as in release 1.1 (section 4.2). Mutant 8 holds the test
enable of the byte counter's write gate at 1, so that gate never closes. It
changes no output, so no run of the locked testbench can catch it, and
sign-off's proof does not decide it, since the macros are cut out of it.
Its better test is the macro gate test: the same change on the wrapper
fails ``make lp-gate-test-open-bad`` on every seed. A monitor of the
fourteen macro clock pins added to the locked testbench as a second bench
passed sign-off's bench check, but sign-off's mutant runs build the RTL
flattened, where its references into the hierarchy do not resolve, so it
was not kept.

The project's scan shift and reset checks passed on the release's layout
(``runs/hand_off_rules_1_3.txt``). The release's CI part runs its lock,
design and bench checks, the model tests of its sources and the macro gate
test with both bad cases. It ran on every landing until the release; since
then CI runs it in full whenever a file that it reads or its commands differ
from commit ca14cba, as for the other released levels.

11 Release 1.4, the ECO-ready base with spare cells
===================================================

Release 1.4 is release 1.3's netlist laid out again with 52 groups of spare
cells (Verdict Engine Specification, section 19). Its RTL and testbench are
release 1.3's, unchanged and locked, so the bench sees the same ports. What
is new is the layout's spare cells, which a check of the project holds to
the plan.

11.1 Spare check
----------------

``scripts/check_spares.py`` reads the layout's components, rows and nets and
the release's settings, and checks by class. The table gives its lines.

================== ==============================================================
Line               Passes when
================== ==============================================================
``spares_groups``  every group has its fourteen cells, each of its master
``spares_gates``   every input of a spare gate is on its own group's ``TIELO``
                   or ``TIEHI`` as the plan ties it, and its output is open
``spares_flops``   ``D`` is on its group's ``TIELO``, ``SE`` is driven from
                   ``scan_en`` through buffers and inverter pairs, the output
                   reaches only the next scan input or a scan output through
                   the chain's buffers, the scan input is not tied, and the
                   clock is on a leaf of ``clk`` that also clocks registers of
                   the design (with ``--placed``, on the clock port's net)
``spares_ties``    every tie cell drives at least one load
``spares_reach``   every point of every row, sampled every micron, lies within
                   20 um of a group's centre with half a row and a step added
``spares_fixed``   every spare cell is placed ``FIXED``
================== ==============================================================

``make sp-checks`` runs it with the project's other checks on the final
layout, and CI runs it on the placed layout (``make
sp-check-spares-placed``). ``make sp-spares-bad`` writes two bad copies of
the placed layout with ``scripts/spare_bad_cases.py``, one with a group's
XOR gate taken out and one with a NAND gate's input moved from its tie onto a
net of the design, and the check must fail on each with a line naming the
fault. On run 022's layout it passed:

.. code-block:: text

   spares_groups: PASS 52 groups of 14 cells
   spares_gates: PASS 520 spare gates, inputs on their group's ties and outputs open
   spares_flops: PASS 104 spare flops, D tied low, SE on scan_en, clock on a leaf of clk, output to the next scan input
   spares_ties: PASS 104 tie cells, each with a load
   spares_reach: PASS 59930 row points, the worst 19.99 um from a group's centre with half a row and a step, limit 20 um
   spares_fixed: PASS 728 spare cells FIXED

With ``--map``, the same script writes the spare map of the final layout
(``make sp-spare-map``, ``runs/spare_map_1_4.txt``): each spare cell with its
group, the group's centre, its master, place and orientation, its tie, scan
enable and clock nets, and the clock gate, if any, ahead of each spare flop.

``make sp-spare-arrivals`` times each spare flop's clock pin at SS with
sign-off's parasitics against the window of the design's registers, and
fails when one lies outside. ``make sp-spare-arrivals-bad`` closes the
window at 220 ps and must see it fail.

11.2 Sign-off checks
--------------------

The release's sign-off (run 022) ran the bench and its checks on release
1.3's RTL and the release's netlist, with the core clock at 1.0 GHz:

* ``bench``: the twelve runs passed, with 988 verdicts per 1,000 cycles and
  10 cycles of next-tag latency, as in release 1.3.
* ``gatesim``: the twelve runs passed on the synthesised and the routed
  netlist, each from three random start states and from all ones.
* ``equiv`` and ``rtl``: the routed netlist, spare flops included, is proved
  equal to the synthesised netlist and to the RTL with ``scan_en`` at 0:
  8,308 of 8,308 register next states, 362 of 362 outputs and 978 of 978
  macro inputs. A spare flop holds 0 in functional mode and feeds only a scan
  input, so the comparison takes the spare cells without a wrapper in the
  RTL.
* ``structure``: passed with release 1.3's entries alone. Its classes
  (latches, loops, constant outputs and unread inputs of the block, undriven
  nets, several drivers) take in neither an open gate output nor a tied gate
  input, so the spares need no entry.
* ``coverage`` and ``mutants``: 523 of 525 lines and 217 of 220 branches,
  29 of 30 and 19 of 20 mutants, with survivors 8 and 90 as in release 1.3
  (section 10.2).

The project's scan shift check passed with the 104 spare flops in the
chains, 32 chains of 91 to 266 flops, and the reset check passed
(``runs/hand_off_rules_1_4.txt``). The release's CI part runs its lock,
design and bench checks, its flow through placement, the floorplan check,
the spare check on the placed layout with both bad cases and the early
sign-off. It ran in full on every run until the release, and since then CI
runs it in full whenever a file that it reads or its commands differ from
commit 376220a.

12 Release 1.5, map ready bits
==============================

Release 1.5 adds the ``MAP_READY`` register, whose bit for each map decides
whether a redirect with an invalid entry in that map leaves on host receive
as a PASS or on buffer free as a drop (interface specification, sections
2.4, 3.1, 4.2 and 4.3). Its RTL, testbench and reference model are release
1.3's with the change's three patches applied (``make mr-source``), and its
layout is release 1.4's routed layout changed in metal alone. The testbench
keeps a copy of the two bits beside its copy of the maps, and works out the
expected outcome of each redirect from its entry and the bit of its map.
The figures of this section are from run 024, the sign-off run of the
change.

12.1 New tests
--------------

Sign-off allows at most twelve runs, so the four new tests run inside
existing runs. ``+test=`` takes a list of tests separated by commas, and
the testbench applies a core reset and sets its settings back to their
defaults between two tests. The table gives each new test, the run that
holds it and what it checks.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Test
     - Run
     - Checks
   * - ``ready_register``
     - ``registers,ready_register``
     - The reset value is 0. Eight write patterns are read back at every
       byte offset, with bits 31:2 ignored, and the register is separate
       from ``QUEUE_ENABLE`` and ``STATUS``. ``presetn`` pulses of 10 ns and
       200 ns, and ``presetn`` during a read, keep the bits, and a core
       reset clears them. Accesses during the reset, in the first cycle
       after it and during the sweep end with ``PSLVERR``, and none after.
   * - ``ready_reset``
     - ``core_reset,ready_reset``
     - A core reset in mid-traffic with both bits set, while a
       ``MAP_READY`` write waits in the bridge, at six points of its
       access. At 0, 4, 9 and 15 cycles the write ends with ``PSLVERR``,
       and at 24 and 32 cycles it is performed before the reset and ends
       without. The test fails unless both kinds occur. The bits read 0
       after the sweep either way, and an access to ``MAP_READY`` in the
       first cycle after the reset ends with ``PSLVERR``. The 32 redirects
       waiting at the ports enter within the first cycles after the sweep,
       259 cycles after ``rst_n`` rises, and are freed, and their drop
       class packets and bytes are read over APB. ``presetn`` alone in
       traffic keeps the bits with one map ready and the other not, and
       ``presetn`` during a ``MAP_READY`` write leaves the old or the new
       value.
   * - ``ready_misses``
     - ``backpressure,ready_misses``
     - One redirect at a time for every setting of the two bits, on both
       maps, as a hit, an invalid entry with target bits, a zero entry and
       a swept entry. Pass and drop counts are read exactly over APB, and
       the PASS descriptor is compared whole. ``host_ready`` is held low
       while misses on a ready map are released, and ``free_ready`` while
       misses on the other map are, each until its FIFO is full, and 8 words
       must then leave back to back. Sustained mixed traffic on all four
       ports at full rate follows, with the bits rewritten in traffic (00,
       10, 01, 11, 00). Each phase must reach 900 verdicts per 1,000
       cycles, and each reached 1,000 (run 024).
   * - ``ready_race``
     - ``map_race,ready_race``
     - Set and clear writes of each map's bit are stepped one cycle at a
       time over 40 offsets, with misses on that map in flight. Each miss
       may take either rule, the outcome changes at most once per queue in
       tag order, and the new rule is required after ``apb_pready`` for
       tags sent after it and for stored misses whose queue still lacked a
       lower tag at that point. Misses on the other map and hits keep their
       fixed outcome. Then a map entry write and a ``MAP_READY`` write run
       back to back in both orders, with misses on both keys in flight.

12.2 Changes to release 1.1's tests
-----------------------------------

Release 1.1's tests run with both bits set. The bench's ``setup_maps()``
ends by setting them, as an updated release 1.1 driver would. Three checks
of those tests change.

* ``core_reset`` reads ``MAP_READY`` as 0 after the sweep. The redirects
  sent right after the sweep to queues 1, 6, 11, 16, 21, 26 and 31
  (section 7.5) are now expected on buffer free, and each of these queues
  must read 8 packets and 800 bytes in the drop class and none in the pass
  or redirect class. The bits are then set, and a second batch of 8
  redirects to each queue must add 8 packets and 800 bytes in the pass
  class.
* ``registers`` reads ``MAP_READY`` among the reset values. Its list of
  unmapped addresses held 0x000C, which is ``MAP_READY`` from release 1.5,
  and takes 0x001C in its place.
* The trace line ``TRACE READY`` is printed at the first clock edge after a
  core reset at which all four ports are ready, ahead of any verdict
  accepted then.

12.3 Reference model and trace check
------------------------------------

The model patch adds ``MAP_READY`` to the model with its rule. Racing
writes of ``MAP_READY`` and of map entries are marked as in release 1.1
(section 7.6): a redirect still in the block while writes land may take the
state before or after each, and never goes back per queue in tag order. The
trace check compares ``MAP_READY`` reads, and accepts a write that started
before a ``TRACE RESET`` line and completes without error.

The model's and the trace check's tests number 87, where release 1.3's
sources had 38, with 12 new model tests and 18 new trace-check tests among
them. The bad trace ``tests/cases/trace_bad_map_ready.log`` holds a miss
that switches back during a ``MAP_READY`` write and a miss freed after the
write completed, and ``test_bad_map_ready_trace_fails`` shows that
``tests/check_trace.py`` exits 1 on it with both messages.

``make mr-bench-seeds`` runs the twelve bench runs with seeds 1 to 3 and
compares each trace with the patched model. All 36 runs passed, and the 33
traces that the model can follow matched it (run 024). As in releases 1.0
and 1.1, ``duplicates`` is left out of the comparison. While the trace check
was written, a scratch run of ``ready_race`` with its ``TRACE APB S 000c``
lines removed failed the check with 212 problems, which shows that the
marking of ``MAP_READY`` writes is what lets that run pass; that scratch run
is not a make target.

12.4 Sign-off checks
--------------------

Run 024 signed the change off with ``SIGNOFF PASS``, 30 checks passing and
``record`` writing the level's figures. Its earlier trials, before two
reset timings were added to the bench and before the abstract's pin order
was fixed, are described there.

* ``bench``: the twelve runs passed, with 988 verdicts per 1,000 cycles and
  10 cycles of next-tag latency.
* ``coverage``: 530 of 532 lines and 221 of 224 branches. The lines not
  reached are ``apb_registers.sv`` lines 353 to 355 and 386, the bridge's
  handling of an access that waits for a release slot, as in release 1.4.
* ``mutants``: 29 of 30 over all modules, with 2 proved equivalent and 1
  set aside, and 19 of 20 in control logic. The survivors are mutants 8
  and 90, as in release 1.4 (section 11.2, with the reasons in sections 4.2
  and 10.2). The draw placed four mutants on the changed lines (20, 22, 97
  and 108), and each was caught.

The table sets these figures beside release 1.4's.

=================== ============================ ============================
Figure              Release 1.4 (run 022)        Release 1.5 (run 024)
=================== ============================ ============================
Lines               523 of 525                   530 of 532
Branches            217 of 220                   221 of 224
Mutants, all        29 of 30                     29 of 30
Mutants, control    19 of 20                     19 of 20
Survivors           8 and 90                     8 and 90
=================== ============================ ============================

Sixteen mutants of the changed lines of ``action_dispatch.sv`` and
``apb_registers.sv`` were also written by hand and run in a scratch copy,
and each was caught. They are not part of sign-off, and sign-off does not
repeat them.

12.5 Gate-level checks
----------------------

The netlist synthesised from the patched RTL (``make mr-synth``, 30,759
cells by sign-off's ``synth_cells`` against release 1.4's 30,689) is the
reference for the changed layout. Run 024 gave the following.

* ``equiv``: the changed layout's netlist is proved equal to that
  synthesised netlist, 8,308 of 8,308 register next states, 362 outputs
  and 978 macro inputs. ``rtl`` proves the same against the patched RTL.
* ``gatesim``: the twelve runs passed on the synthesised netlist and on the
  changed layout's netlist, each from four start states.
* ``structure``: 0 findings. DRC gave 0 markers, LVS passed and routing
  gave 0 violations.

The project's checks ran on the changed layout. The table gives their
results in run 024.

==================== ========================================================
Check                Run 024
==================== ========================================================
Scan chains          32 chains of 91 to 266 flops, as in release 1.4
Scan shift           32 of 32 chains shift through the kit's cell models,
                     both taken flops among them
Reset, four-state    0 unknown samples
Spare check          groups passed, 485 unused gates, 102 unused flops, 104
                     ties with a load, reach 19.99 um, 728 cells fixed, the
                     change's 37 cells and 121 pins and 7 pins of other
                     cells as its record gives them, 832 holds
Cell mix             SLVT 0.8%
Mask layers          13 layers differ (M1 to M7, V1 to V6), every layer
                     below M1 and M8, V8 and M9 the same
==================== ========================================================

A scan shift with both bits set, followed by a core reset and traffic, was
not simulated at gate level (section 12.7).

12.6 CI
-------

``make mr-test`` was release 1.5's part of CI. It ran in every CI run until
the release (finding R-3 of the design review, section 1.11), and CI of
commit 007c022 passed in 556 s with it in full (run 025). It applies the
patches, synthesises the patched RTL and runs:

* sign-off's lock, design and bench checks on the patched RTL,
* sign-off's coverage and mutant checks,
* the patched model's and trace check's tests, and
* the early sign-off of the synthesised netlist.

The layout stage needs release 1.4's routed database, so it runs in ``make
signoff`` and not in CI. From release 1.6 neither the part nor the layout
stage is in the build or in CI, and both run at commit 007c022
(section 13.4).

12.7 Weaknesses
---------------

The following weaknesses were found and are left as they are.

* The trace model, after a write cut off by ``presetn``, assumes that the
  write did not land if the next access is not a read of that register.
  The bench always reads ``MAP_READY`` right after such a write.
* Records already in an output FIFO when a write starts are treated as
  racing, and either rule is accepted for them, as in release 1.1.
* The order check is stricter than the rule of interface section 4.2. A
  queue's state is never allowed to go back, so with two opposite writes
  the outcomes host, free, host would be flagged. An in-order decide stage
  cannot produce them.
* The trace check would flag a read that completed without error after
  ``TRACE RESET``. This is the older behaviour, and it was not seen.
* In the bench a miss can race with one write at a time. A miss whose stay
  spans both a map entry write and a ``MAP_READY`` write would be allowed
  only the first write's outcomes. This does not occur, since the writes
  are at least a ``pclk`` cycle apart and misses leave within a few
  cycles.
* The bench requires the new rule only where it can prove that a miss was
  not yet released at ``apb_pready``. Other misses still in the block at
  that point may take either rule.
* A ``MAP_READY`` write in the same core cycle as a map entry write's slot
  cannot occur, because the bridge performs one APB access at a time. The
  closest case, the two writes back to back in both orders, is run in
  ``ready_race``.
* A scan shift with both bits set, followed by a core reset and traffic, is
  not simulated at gate level. It is covered by analysis. After a shift,
  with ``scan_en`` low, a core reset gives the bits' next state 0, which
  the equivalence proof holds for the changed netlist, and ``ready_reset``
  shows the bits reading 0 and misses freed after a core reset from both
  bits set. The scan shift simulation runs through both taken flops.

13 Release 1.6
==============

Release 1.6 repairs the APB bridge after a ``presetn`` pulse and the
handling of a copy of a flushed record (Verdict Engine Specification,
section 21, and interface specification, sections 1.3, 4.2 and 4.3). Its
RTL, testbench and reference model are release 1.5's with the repair's three
patches applied (``make rp-source``), and its layout is new. The Verdict
Engine Release 1.6 gives the sign-off figures, coverage and mutants
included.

13.1 New tests
--------------

The two new tests run inside existing runs, so the testbench keeps twelve
runs. The table gives each new test, the run that holds it and what it
checks.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Test
     - Run
     - Checks
   * - ``apb_abandon``
     - ``apb_reset,apb_abandon``
     - ``presetn`` pulses while one of five accesses waits for the core: a
       read of a device map entry, a write of a CPU map entry, a read of a
       byte counter, a read of a ``HEAD`` register and a write of another
       device map entry. Each pulse is either low across one ``pclk`` edge,
       at every edge from the first of the access phase to the one at which
       an undisturbed access completes, or shorter than a ``pclk`` period
       and between two edges, in every gap before that edge. The master
       drops the bus in the pulse and starts a read of ``MAP_READY`` or a
       map write as ``presetn`` rises or one ``pclk`` edge later. That
       access must end without ``PSLVERR`` and with its own answer, and the
       write is read back. An interrupted write must leave the old or the
       new entry. The ``pclk`` period is 4, 5, 6.5, 8, 10 and 12 ``clk``
       periods in turn. Every case runs at 10 and 4, and at the other
       ratios the two map accesses with the next access started as
       ``presetn`` rises. At 4 ``clk`` periods every access is held to its
       length in ``pclk`` edges of its access phase, 8 for an ordinary
       access and 13 for one started as ``presetn`` rises or one edge
       later. The test fails unless some pulse meets a waiting access at
       each ratio.
   * - ``flush_copies``
     - ``flush,flush_copies``
     - Queue 10 stores tags 1 to 63 behind its lost tag 0 and is disabled
       and flushed. Copies with the original handles are sent before the
       flush, during it, 0 to 7 cycles after each of the first eight records
       left, and after it, behind the new head. The lost head is sent
       during the flush and again after it. A second flush has every record
       copied 4 cycles after it left, and the lost head sent during it.
       ``DISCARDS`` must be exact, and every handle must leave on buffer
       free once. ``FLUSH_BUSY`` is timed for a full window and an empty one
       by ``STATUS`` reads started a set number of cycles after the
       ``HEAD_WRITE`` access, and the queue then runs from its new head.

13.2 Results on releases 1.5 and 1.6
------------------------------------

Both tests fail on release 1.5's RTL and pass on release 1.6's. On release
1.5 ``apb_abandon`` fails with messages that contain the following, the first
for a read of ``MAP_READY`` that returned the abandoned map read's data and
the second for a write acknowledged and never performed:

.. code-block:: text

   read a5a5c3c3, PSLVERR 0, expected 00000002
   write not performed

``flush_copies`` fails on release 1.5 with the scoreboard's message for a
buffer that leaves again, ``handle 01000001 left, but it was discarded or
reset``.

The table gives the longest access that ``apb_abandon`` measured on release
1.6, in ``pclk`` edges of its access phase, at the least ``pclk`` period and
at the planned one, beside the bench's bounds.

============================================= ========== ========== ========
Access                                        4 ``clk``  10 ``clk`` Bound at
                                              periods    periods    4
============================================= ========== ========== ========
Ordinary                                      8          7          8
One-edge pulse, started as ``presetn`` rises  11         9          13
One-edge pulse, started one edge later        10         8          13
No-edge pulse, started as ``presetn`` rises   13         10         13
No-edge pulse, started one edge later         12         9          13
============================================= ========== ========== ========

A one-edge pulse holds ``presetn`` low across one ``pclk`` edge, and a
no-edge pulse is shorter than a ``pclk`` period and spans none. With the
bounds lowered by one edge the test fails at 4 ``clk`` periods, which shows
that they are checked. That bad case is not a make target. On release 1.5's
RTL the same test measured at most 8 edges for an ordinary access, 11 after
a one-edge pulse and 9 after a no-edge pulse, wrong answers included, so the
bounds alone would not catch release 1.5's fault.

13.3 Reference model and trace check
------------------------------------

The model patch keeps the tags that a running flush has released, so that a
copy of one is a duplicate with its buffer kept until ``finish_flush``, which
stands for the head load and drops them. From then on the window rule
against the new head alone applies. The trace check now also fails a buffer
freed more often than the model frees it.

The model's and the trace check's tests number 93, where release 1.5's
sources had 87. Four are new model tests: a copy of a flushed record is a
duplicate, the missing head during the flush is returned once, a copy stays a
duplicate before, during and after the flush, and a released tag in the new
window is taken again. Two are new trace-check tests on the bad trace
``tests/cases/trace_bad_flush_copy.log``, a flush during which a copy's
buffer is freed a second time. With that free removed the trace passes, and
as it stands ``tests/check_trace.py`` exits 1 on it with the message
``free handle 06000001: sent 2, model 1``.

``make rp-bench-seeds`` runs the twelve bench runs with seeds 1 to 3 and
compares each trace with the patched model. All 36 runs passed, and the 33
traces that the model can follow matched it. As in earlier releases,
``duplicates`` is left out of the comparison by design.

13.4 Sign-off and CI
--------------------

The repaired RTL is held by sign-off's ``bench`` (the twelve runs),
``gatesim`` (the twelve runs on the synthesised netlist and on the layout's),
``equiv`` and ``rtl`` (the layout against the synthesised netlist and the
repaired RTL), ``coverage`` and ``mutants``. ``make rp-test`` is the
release's part of CI. It ran in full on every landing until the release and
runs since then whenever a file that it reads or its commands differ from
the release commit eef8b4f. It applies the patches,
synthesises the repaired RTL and runs:

* sign-off's lock, design and bench checks on the repaired RTL,
* sign-off's coverage and mutant checks,
* the patched model's and trace check's tests,
* the flow through placement with the floorplan check, the spare check on
  the placed layout with its two bad cases, and
* the early sign-off of the placed layout.

Release 1.5's part of CI (section 12.6) and its layout stage are no longer
part of the build or of CI, and run at release 1.5's commit 007c022.

13.5 Weaknesses
---------------

The following are weak or not covered, and are left as they are.

* Copies of one tag on several ports in the same cycle during a flush are
  not sent.
* The length of a flush whose steps are held up by traffic or by a bank
  write is not measured. ``flush_copies`` only prints the span of
  ``FLUSH_BUSY`` with no other traffic, and nothing fails on it.
* ``presetn`` pulses with verdict traffic running are only in the older
  ``apb_reset`` test. ``apb_abandon`` runs with the block quiet.
* ``pclk`` periods of 6, 7, 9 and 11 ``clk`` periods are not run.
* The length of an access started 2 to 5 ``pclk`` edges after ``presetn``
  rises was measured once, up to 11 edges of its access phase and within the
  14th edge after ``presetn`` rises, in a run that is not kept in the bench.
* The bounds on an access's length are checked only at 4 ``clk`` periods a
  ``pclk`` period, and only inside ``apb_abandon``. For an access started
  one edge after ``presetn`` rises the bench allows 13 edges of its access
  phase, which ends at the 15th edge after the rise, one edge past the
  interface's bound. The measured 12 edges meet the interface's bound.
* The bounds would not catch release 1.5's fault (section 13.2). Only the
  check of each access's answer does.
* ``flush_copies``'s failure on release 1.5 shows as the scoreboard's
  generic message, which does not name the flush.
* The trace check still files buffer-free words by the last kind seen for a
  handle, so a handle that was both flushed and returned would be filed
  under the wrong kind.

14 Release 1.7
==============

Release 1.7 takes the queue's enable and flushing bit in the arbitrate
cycle, so that a late verdict granted in the cycle of a flush's head load
counts as disabled (Verdict Engine Specification, sections 5.2, 7 and 21.2,
and interface specification, section 4.2). Its RTL, testbench and reference
model are release 1.6's with the repair's three patches applied (``make
hl-source``), and its layout is new. The Verdict Engine Release 1.7 gives the
sign-off figures, coverage and mutants included.

14.1 New test
-------------

The new test runs inside the flush run, so the testbench keeps twelve runs.
The table gives the test, its run and what it checks.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Test
     - Run
     - Checks
   * - ``flush_load``
     - ``flush,flush_copies,flush_load``
     - Queue 5, and queue 16 in a second sweep, stores the tags from one
       past its head to ``WINDOW_DEPTH`` - 4 past it, so the head and the
       last three slots are empty. A late verdict for the first empty slot
       is sent and returned, the queue is flushed to a new head
       ``WINDOW_DEPTH`` or ``WINDOW_DEPTH`` + 11 past the old one, and
       ``QUEUE_ENABLE`` is written with every bit set in the next access.
       Buffer free is held low until that write completes, and a
       ``STATUS`` read checks that ``FLUSH_BUSY`` is still set. One late
       verdict with its own handle is then offered 8 to 24 cycles after the
       flushed tag ``WINDOW_DEPTH`` - 12 past the head leaves on buffer
       free. The first sweep sends the missing head and the second the
       three empty slots at the top of the window. Its buffer must leave
       once on buffer free or, behind the new head, never, and the outcome
       must change once over the offsets, from returned to not returned,
       with two offsets or more on each side. After the flush a copy of the
       late tag with the first verdict's handle must not leave, and the
       whole new window must leave on host receive, each record with its
       own handle. ``DISCARDS`` and ``HEAD`` are read after every flush.
       The scoreboard now fails any record that leaves with a queue or tag
       other than those its handle was sent with.
   * - ``flush_copies``
     - ``flush,flush_copies,flush_load``
     - Changed to run at both depths. Buffer free is held low across the
       ``STATUS`` read that follows the copies sent during the flush, so
       that the flush is still running at a depth of 32. The two
       measurements of ``FLUSH_BUSY``'s length run with the ``pclk`` period
       scaled to the depth, 10 ``clk`` periods at 64 and 5 at 32, since at
       32 an empty window's flush ends before a read at 10 periods can
       start. The figures are unstretched flushes of 135 and 71 cycles.

14.2 Results on releases 1.6 and 1.7
------------------------------------

``flush_load`` fails on release 1.6's RTL and passes on release 1.7's at
window depths of 64 and 32 (``make hl-bench-before`` builds the repaired
bench on release 1.6's RTL at both depths and requires the failure). On
release 1.6 the first failure at each depth is the record that leaves under
the tag of the new window:

.. code-block:: text

   BENCH FAIL output 1: handle 01001a16 left as queue 5 tag 2200, but was sent as queue 5 tag 2136
   BENCH FAIL output 1: handle 0100140e left as queue 5 tag 1144, but was sent as queue 5 tag 1112

The first line is at depth 64 and the second at 32. Both come at offset 16
of the sweep, the cycle of the head load, and the genuine verdict of that tag
never leaves. On release 1.7 every late verdict offered at offsets 8 to 16
was returned and every one from 17 on was a duplicate, in both sweeps, at
both depths and with seeds 1 to 3. ``DISCARDS`` alone does not show release
1.6's fault, because the stored late verdict and the lost genuine verdict
give the same count.

``make hl-bench-seeds`` runs the twelve runs with seeds 1 to 3 at a depth of
64, and ``make hl-bench-w32`` at 32 on a copy of the repaired RTL with the
top's depth set as release 2.0 sets it, each trace compared with the patched
model. Release 1.6's bench fails ``flush_copies`` at 32, as the table above
explains.

14.3 Reference model and trace check
------------------------------------

The trace shows the head load only through a later ``STATUS`` read. From the
``HEAD_WRITE`` to that read, the patched model classifies each verdict of the
flushed queue against the old head and notes in grant order where the new
head would change its buffer return. The trace check keeps the one point at
which the returns seen change from the old head to the new, and fails a
trace that no point fits with ``free queue Q: a verdict met the old head
after an earlier one met the new head``. A record stored against the old
head and sent under a tag of the new window fits neither outcome and fails
the ordinary comparison. The model's and the trace check's tests number
111, where release 1.6's had 93. The bad trace
``tests/cases/trace_bad_flush_load.log`` stores a late verdict against the
old head, as release 1.6 did, and ``tests/check_trace.py`` exits 1 on it
with ``host queue 5: 2 words, model 2, first difference at 0``. With the
fault removed the trace passes.

14.4 Sign-off and CI
--------------------

The repaired RTL is held by sign-off's ``bench``, ``gatesim``, ``equiv``,
``rtl``, ``coverage`` and ``mutants``, as in section 13.4. ``make hl-test``
is the release's part of CI. It ran in full on every landing until the
release and runs since then whenever a file that it reads or its commands
differ from the release commit 058627f. It applies the patches, synthesises the repaired RTL and runs the
steps of ``make rp-test`` on release 1.7's files.

14.5 Weaknesses
---------------

The following are weak or not covered, and are left as they are.

* ``flush_load`` sends one late verdict for each flush, so the trace check's
  rule that the outcome changes once in grant order is held only by its
  unit tests and hand-written traces.
* The offsets count from a buffer-free departure of the flush and assume a
  quiet block, with no other traffic, bank writes or APB slot users.
* The ``QUEUE_ENABLE`` write always completes while the flush waits for
  buffer free, since without the hold it completes after ``FLUSH_BUSY``
  falls at both depths.
* A late verdict's own handle never leaves once it is a duplicate, which is
  correct. Every buffer leaves once only through the first late verdict's
  handle, which the copy after the flush reuses.
* A late verdict still in the block 48 cycles after it was taken is counted
  as a duplicate by the test.
* Two scenarios at the same offset with different new heads may disagree
  without failing, since the order check compares different offsets only.
  There is no case at the 16-bit tag wrap.
* The trace check's window for the head load is the whole span from the
  ``HEAD_WRITE`` to the ``STATUS`` read, so a block that loaded the head too
  early would be caught only by the bench's ``FLUSH_BUSY`` timing. A verdict
  that the new head would accept, sent in that span, is taken as checked
  before the load, and a block that accepted it after the load would fail
  the check although it is right.
* ``flush_copies`` prints the length of ``FLUSH_BUSY``, 135 and 71 cycles,
  and nothing fails on it. At a depth of 32 that measurement runs at 5
  ``clk`` periods a ``pclk`` period.

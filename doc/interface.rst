.. ----------------------------------------------------------------------------
.. interface.rst  Ports, words, registers and ordering rules
.. ----------------------------------------------------------------------------

==========================
Verdict Engine Interface
==========================

1 Ports
=======

Every port name carries its interface's prefix. All ports except ``pclk``,
``presetn`` and the APB ports are timed to ``clk``.

1.1 Port list
-------------

The ports of ``verdict_engine`` are listed below.

==================== ===== ====== ======= ==========================================
Port                 Dir   Width  Edge    Function
==================== ===== ====== ======= ==========================================
``clk``              in    1      north   core clock
``rst_n``            in    1      north   core reset, active low, asynchronous
``cmpN_valid``       in    1      west    completion port N (N = 0 to 3) has a verdict
``cmpN_data``        in    96     west    verdict word
``cmpN_ready``       out   1      west    port N accepts
``free_valid``       out   1      east    buffer free word available
``free_data``        out   32     east    buffer handle
``free_ready``       in    1      east    buffer manager accepts
``host_valid``       out   1      east    host receive descriptor available
``host_data``        out   96     east    descriptor word
``host_ready``       in    1      east    DMA engine accepts
``tx_valid``         out   1      east    egress transmit descriptor available
``tx_data``          out   96     east    descriptor word
``tx_ready``         in    1      east    egress accepts
``cpu_valid``        out   1      east    CPU redirect descriptor available
``cpu_data``         out   96     east    descriptor word
``cpu_ready``        in    1      east    CPU redirect queue accepts
``pclk``             in    1      south   APB clock
``presetn``          in    1      south   APB reset, active low, asynchronous
``apb_psel``         in    1      south   APB select
``apb_penable``      in    1      south   APB enable
``apb_pwrite``       in    1      south   APB direction, 1 for a write
``apb_paddr``        in    16     south   byte address
``apb_pwdata``       in    32     south   write data
``apb_prdata``       out   32     south   read data
``apb_pready``       out   1      south   access complete
``apb_pslverr``      out   1      south   access failed
``scan_en``          in    1      south   scan shift enable
``test_mode``        in    1      south   test mode, 0 in functional use
``scan_in``          in    32     south   scan chain inputs
``scan_out``         out   32     south   scan chain outputs
==================== ===== ====== ======= ==========================================

1.2 Timing budgets
------------------

The budgets below apply in ``func`` and count from the mean clock arrival at
the block's registers.

==================================== ================ ================
Interface                            Input delay      Output delay
==================================== ================ ================
Completion ports (``cmp*``)          400 ps           400 ps
Dispatch outputs (``free_*``,        500 ps           500 ps
``host_*``, ``tx_*``, ``cpu_*``)
APB (``apb_*``, to ``pclk``)         5 ns             5 ns
Scan (``scan_*``, ``shift`` only)    5 ns             5 ns
==================================== ================ ================

Each returning ``ready`` is held to its interface's figure, so that every
``ready`` is a register output or feeds a register directly.

1.3 Handshakes
--------------

A word transfers on a rising ``clk`` edge at which ``valid`` and ``ready`` are
both high. The block holds an output's ``valid`` and data from the cycle it
raises ``valid`` until the transfer. While ``valid`` is low, an output's data
holds the word last transferred on it, and is undefined before the first. An input may change ``valid`` and data in
any cycle, and only the word present at a transfer counts.

``cmpN_ready`` comes from a two-entry skid buffer and is high whenever the
buffer has a free entry. It is low from the fourth ``clk`` edge after
``rst_n`` falls until the initialisation sweep ends, as is every output
``valid``. The reset synchroniser and the reset of the ready register take
the first three edges.

The APB port follows APB3. The slave takes an access in its access phase on
the third ``pclk`` edge with ``apb_psel`` high, so every access has at least
one wait state. ``apb_pready`` stays low while an access waits for the core,
and ``apb_pslverr`` is valid in the cycle in which ``apb_pready`` is
high. At the least ``pclk`` period every access completes by the 8th rising
``pclk`` edge of its access phase, or by the 14th rising ``pclk`` edge after
``presetn`` rises when that is later (release 1.6). The interface has no byte
strobes, and ``apb_paddr[1:0]`` is ignored.

2 Words
=======

2.1 Verdict word
----------------

The completion ports carry the verdict word below. Bits 95 to 81 are
ignored.

========= =====================================================================
Bits      Field
========= =====================================================================
4:0       receive queue
20:5      sequence tag
23:21     return code (0 ABORTED, 1 DROP, 2 PASS, 3 TX, 4 REDIRECT; 5 to 7 as
          ABORTED)
24        map select (0 device map, 1 CPU map)
32:25     map key
64:33     buffer handle
80:65     length in bytes
========= =====================================================================

2.2 Descriptor word
-------------------

Host receive, egress transmit and CPU redirect carry the 96-bit descriptor
below, whose upper fields depend on the output. Buffer free carries the
32-bit buffer handle alone.

======= ================ ============== ======================= ==============
Bits    Field            Host receive   Egress transmit         CPU redirect
======= ================ ============== ======================= ==============
31:0    buffer handle    from verdict   from verdict            from verdict
47:32   length in bytes  from verdict   from verdict            from verdict
52:48   receive queue    from verdict   from verdict            from verdict
68:53   sequence tag     from verdict   from verdict            from verdict
71:69   return code      2              3 or 4, as received     4
87:72   target           0              map entry bits 15:0     map entry bits
                                        for code 4, otherwise 0 15:0
88      redirect flag    0              1 for code 4,           1
                                        otherwise 0
95:89   reserved         0              0                       0
======= ================ ============== ======================= ==============

The fields are the same in every release. From release 1.1 host receive
also carries a redirect whose map entry is invalid, where section 2.4 sends
it there, with the fields of a PASS. For example, a redirect that reads the
invalid entry 0x7FFF_E008 leaves on host receive with return code 2,
target 0 and bit 88 clear.

2.3 Map entry
-------------

A map entry is stored as written. Bit 31 marks the entry valid and bits 15:0
are its target. The other bits are kept and read back, and do not affect
dispatch.

2.4 Dispatch and counting
-------------------------

Every record that the block releases leaves on one output and is counted in
one class, as the table shows. The last column gives the releases in which
each row holds. Only a redirect whose map entry is invalid has a rule that
differs between releases.

============================================== ================ ========= ==========
Return code and map entry                      Output           Class     Releases
============================================== ================ ========= ==========
0 ABORTED, 1 DROP, 5 to 7                      buffer free      drop      all
2 PASS                                         host receive     pass      all
3 TX                                           egress transmit  transmit  all
4 REDIRECT, valid device entry                 egress transmit  redirect  all
4 REDIRECT, valid CPU entry                    CPU redirect     redirect  all
4 REDIRECT, invalid entry                      buffer free      drop      1.0
4 REDIRECT, invalid entry                      host receive     pass      1.1 to 1.4
4 REDIRECT, invalid entry, map ready bit set   host receive     pass      from 1.5
4 REDIRECT, invalid entry, map ready bit clear buffer free      drop      from 1.5
============================================== ================ ========= ==========

A redirect reads the map that its map select names, at its key, and the entry
is valid when its bit 31 is set. From release 1.5 the map ready bit is the
bit of ``MAP_READY`` that belongs to the map read (section 3.1). It decides
only where a redirect with an invalid entry leaves, and a redirect with a
valid entry leaves by its entry whatever the bit. Each record counts one
packet and its length in bytes in ``PACKETS[n]`` and ``BYTES[n]`` of its
queue and class (section 3.1). A record flushed by a ``HEAD_WRITE`` leaves
on buffer free and counts as drop, whatever its return code. A discarded verdict counts only in
``DISCARDS[q]``, and a buffer that it returns leaves on buffer free without
being counted there.

3 Registers
===========

3.1 Register map
----------------

All registers are 32 bits wide at word addresses. The map is listed below.

=================== ================= ====== ============== =================================
Address             Name              Access Reset          Content
=================== ================= ====== ============== =================================
0x0000              ``ID``            RO     0x5645_0001    block identifier
0x0004              ``CONFIG``        RO     see content    7:0 ``WINDOW_DEPTH``, 15:8 queues
                                                            (32), 31:16 read 0
0x0008              ``STATUS``        RO     0              0 ``READY``, 1 ``FLUSH_BUSY``
0x000C              ``MAP_READY``     RW     0 (core reset) 0 device map ready, 1 CPU map
                                                            ready, from release 1.5
0x0010              ``QUEUE_ENABLE``  RW     0xFFFF_FFFF    bit q enables queue q
0x0014              ``HEAD_WRITE``    WO     none           15:0 new head, 20:16 queue,
                                                            31:21 ignored, reads as 0
0x0100 + 4q         ``HEAD[q]``       RO     0              15:0 head tag of queue q
0x0200 + 4q         ``DISCARDS[q]``   RO     0              discarded verdicts of queue q
0x1000 + 4i         ``DEVICE_MAP[i]`` RW     0 (sweep)      device map entry i, 0 to 255
0x2000 + 4i         ``CPU_MAP[i]``    RW     0 (sweep)      CPU map entry i, 0 to 255
0x4000 + 8n         ``PACKETS[n]``    RO     0 (sweep)      packet counter n, bits 31:0
0x4004 + 8n         ``PACKETS[n]``    RO     0 (sweep)      packet counter n, bits 63:32
0x5000 + 8n         ``BYTES[n]``      RO     0 (sweep)      byte counter n, bits 31:0
0x5004 + 8n         ``BYTES[n]``      RO     0 (sweep)      byte counter n, bits 63:32
=================== ================= ====== ============== =================================

The counter index is ``n = {queue[4:0], class[1:0]}``, with class 0 drop,
1 pass, 2 transmit and 3 redirect. ``READY`` is 1 when the core is out of
reset and the initialisation sweep has ended. The discard counters and the
statistics counters wrap.

``MAP_READY`` exists from release 1.5. Bit 0 belongs to the device map and
bit 1 to the CPU map, and each selects the rule for redirects whose entry in
its map is invalid (section 2.4). Bits 31:2 read 0 and are ignored on a
write. Section 4.3 gives the bits after each reset.

3.2 Errors
----------

An access completes with ``PSLVERR`` and changes nothing in these cases.

* The core is in reset or in its initialisation sweep. This holds for
  every register, ``MAP_READY`` among them.
* The address is not in the map (a read returns 0). 0x000C is such an
  address in releases 1.0 to 1.4, and is ``MAP_READY`` from release 1.5.
* A write to a read-only register.
* A ``HEAD_WRITE`` for an enabled queue, or while a flush is running.

3.3 Counter reads
-----------------

A read of a counter's low half returns bits 31:0 and keeps bits 63:32 of the
same read in a snapshot register, together with the counter's address. A
read of the high half of that counter returns the snapshot, and a read of the
high half of any other counter returns its current high half. Software
therefore reads a 64-bit counter low half first, and the two halves then
belong to one value even when the counter carries across bit 32 between the
reads.

4 Ordering where requests meet
==============================

The outcome of every case in which two requests meet on one address or
resource is given below. The rules for an APB access abandoned across a
``presetn`` pulse and for copies of flushed records hold from release 1.6,
and the rule for a verdict granted in the cycle of a flush's head load from
release 1.7. Earlier releases break them in ways that the README lists as
open faults.

4.1 Verdicts
------------

* Order among verdicts is the intake's grant order. Verdicts waiting on
  different ports are granted round-robin, so their order is free, whether
  or not they arrived in the same cycle. Rules that compare them use the
  order granted.
* A duplicate of a stored record, or of a verdict granted up to two places
  earlier, is discarded and counted, and its buffer is not returned. The
  stored record leaves once. While a flush runs, a copy of a record that the
  flush has released is such a duplicate (section 4.2).
* A verdict whose tag equals the tag being released in the same cycle is
  behind the head once it is checked, so it is a duplicate.
* A copy of a verdict that was itself discarded is classified on its own,
  as if the first had not arrived.
* A verdict for tag ``h + W``, arriving while tag ``h`` is the head, is ahead
  of the window when it is checked before that release and accepted when it
  is checked after. Its buffer leaves exactly once in either case.
* Verdicts of one queue leave in tag order. Across queues the order of
  release is free.

4.2 Software against traffic
----------------------------

* A map write and the lookup of the same entry are ordered by release slot.
  A record released before the map write's slot reads the old entry, and one
  released after reads the new entry.
* Seen from the map write's own APB access, that slot falls at some point
  while the access is outstanding, from its first cycle with ``apb_psel``
  high to its cycle with ``apb_pready`` high. A record that left on an output
  before the access started read the old entry, and a verdict accepted after
  the access completed reads the new entry. Any other redirect on that map
  and key may read either entry, and it leaves and is counted by the entry it
  read. Among these redirects of one queue, taken in tag order, the outcome
  changes from the old entry to the new entry at most once, and never back.
  The rule holds in every release.
* From release 1.5 a write to ``MAP_READY`` and the redirects that it
  affects meet in the same way. A redirect with an invalid entry that is in
  flight while the write is outstanding may leave by the old or the new
  value of its map's bit. Among a map's redirects with an invalid entry of
  one queue, taken in tag order, the outcome changes at most once for each
  write. Every such redirect released after the cycle with ``apb_pready``
  high leaves by the new value. A redirect with a valid entry, and one on a
  map whose bit the write leaves unchanged, keeps its outcome.
* A counter read and an update of the same counter are ordered by release
  slot in the same way.
* A ``QUEUE_ENABLE`` write takes effect from one intake grant on while the
  access is outstanding. Verdicts granted before the access starts use the
  old value, and verdicts granted after the cycle with ``apb_pready`` high
  use the new value.
* A ``HEAD_WRITE`` flushes the records stored when the flush starts, in tag
  order to buffer free, counted as drop, then loads the head. Until the head
  is loaded, a copy of a stored record, whether or not the flush has
  released it yet, is a duplicate. It is discarded and counted in
  ``DISCARDS[q]``, its buffer is not returned, and the record leaves once,
  on buffer free. Any other verdict for the disabled queue that is not
  behind its head, the missing head among them, is discarded with its buffer
  returned once, before, during and after the flush. The queue counts as
  disabled until the head load, even when software enables it during the
  flush. A verdict that the intake grants in the cycle of the head load or
  earlier is classified against the old head, and one granted later against
  the new head, so a verdict of the old window is never stored. After the
  head load a copy or a late verdict behind the new head is a duplicate,
  and its buffer is not returned. Seen from software, the head load falls
  between the ``HEAD_WRITE`` access and the ``STATUS`` read that shows
  ``FLUSH_BUSY`` low.
* A flushed tag that lies in the new window, with a new head less than
  ``WINDOW_DEPTH`` past the old one, is taken as a new verdict after the head
  load. It is discarded with its buffer returned while the queue is
  disabled, and accepted once it is enabled, so its buffer can leave again.
  Software must therefore write a new head at least ``WINDOW_DEPTH`` past
  the old one if copies of flushed records can still arrive. This holds in
  every release.

4.3 Resets
----------

* ``rst_n`` alone: all records, output words and counters in the block are
  lost. ``cmpN_ready`` and every output ``valid`` are low from the fourth
  ``clk`` edge after ``rst_n`` falls until the sweep ends. ``cmpN_ready``
  rises on the 259th ``clk`` edge after ``rst_n`` rises, so a word can
  transfer from the 260th. Both can be one edge later when ``rst_n`` rises
  inside the synchroniser's setup time. A transfer on the first three edges
  after ``rst_n`` falls is taken and then lost. APB accesses complete with
  ``PSLVERR`` in that time, including one that starts in the
  first cycle after ``rst_n`` rises. The first access after the sweep
  completes normally. Maps and counters read 0, the heads 0, and every queue
  is enabled.
* After a core reset every map entry is invalid until software writes it.
  In release 1.0 a redirect that reads such an entry leaves on buffer free
  and counts as drop. In releases 1.1 to 1.4 it leaves on host receive as a
  PASS and counts as pass (section 2.4). Redirects therefore reach their
  targets only after software has loaded the maps. In releases 1.1 to 1.4
  software cannot close this window: the completion ports take verdicts
  from the end of the sweep, every queue is then enabled, and each map entry
  takes an APB access of its own, so a redirect that arrives before its
  entry is written leaves on host receive. Disabling the queues first does
  not help, since that too is an APB write, and a disabled queue discards
  its verdicts. Only the system, by holding its completion ports until the
  maps are loaded, can keep such redirects from the host in those releases.
* From release 1.5 both bits of ``MAP_READY`` read 0 after a core reset,
  so a redirect with an invalid entry leaves on buffer free and counts as
  drop until software has loaded its map and set that map's bit. Software
  closes the window of release 1.1 in this way, by setting each map's bit
  only after loading that map.
* ``presetn`` alone: the APB side and the bridge are reset, and verdict
  traffic continues without loss. The counter snapshot register
  (section 3.3) keeps its value, and only the core reset clears it. Both
  bits of ``MAP_READY`` keep their values (release 1.5). An access in
  progress is abandoned without a response. A write that reached the core
  before ``presetn`` fell may have been performed.
* APB holds ``apb_psel`` and ``apb_penable`` high until ``apb_pready``, so a
  ``pclk`` edge that finds either low while an access waits for the core
  means that the master abandoned it across a ``presetn`` pulse, whether or
  not the pulse spanned a ``pclk`` edge. The block then ends that access.
  Its answer, when it comes back from the core, raises neither
  ``apb_pready`` nor ``apb_pslverr``, and the master's next access, which
  may start as ``presetn`` rises, is taken only after it, with extra wait
  states, and gets its own answer (release 1.6). Section 1.3 bounds its
  length.
* A ``presetn`` pulse of any width, including one ``pclk`` cycle, after any
  number of accesses, causes no access in the core.

5 Figures
=========

The testbench prints two figures that the specification bounds.

========================= ============================================ =======
Figure                    Definition                                   Limit
========================= ============================================ =======
``verdicts_per_kcycle``   1000 times the lower of verdicts accepted    >= 900
                          and verdicts leaving, over the cycles of a
                          window of sustained traffic on all four
                          ports with every output ready
``latency_cycles``        cycles from the edge at which a port accepts <= 12
                          its queue's next tag, with no other traffic,
                          to the edge at which its output transfers
========================= ============================================ =======

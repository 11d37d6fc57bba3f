# ----------------------------------------------------------------------------
# 1_1_model.patch  Release 1.1: model for redirect misses to host receive
# ----------------------------------------------------------------------------

--- a/model/verdict_engine_model.py
+++ b/model/verdict_engine_model.py
@@ -12,9 +12,15 @@
 within the ``HEAD_WRITE`` that starts it, and ends (the head loaded,
 ``FLUSH_BUSY`` low, the queue no longer held disabled) when the caller says
 so through ``finish_flush``.
+
+A map write reaches the block at some edge between the start of its access
+and its acknowledge. The caller marks the start with ``start_map_write``, and
+until ``apb_write`` a redirect on that key may read either entry: its
+departure carries the new entry's outcome as ``other``, and ``settle`` keeps
+the outcome that the block showed.
 """
 
-from dataclasses import dataclass
+from dataclasses import dataclass, replace
 
 # ----------------------------------------------------------------------------
 # Constants
@@ -102,16 +108,27 @@
                 | (reserved & 0x7FFF) << 81)
 
 
-def descriptor(verdict, target=0, redirected=0):
+def descriptor(verdict, target=0, redirected=0, code=None):
+    code = verdict.code if code is None else code
     return ((verdict.handle & 0xFFFF_FFFF)
             | (verdict.length & 0xFFFF) << 32
             | (verdict.queue & 0x1F) << 48
             | (verdict.tag & 0xFFFF) << 53
-            | (verdict.code & 0x7) << 69
+            | (code & 0x7) << 69
             | (target & 0xFFFF) << 72
             | (redirected & 0x1) << 88)
 
 
+def map_slot(address):
+    """(map select, key) of a map entry's address, or None."""
+    address &= 0xFFFC
+    if ADDR_DEVICE_MAP <= address < ADDR_DEVICE_MAP + 4 * 256:
+        return 0, (address - ADDR_DEVICE_MAP) >> 2
+    if ADDR_CPU_MAP <= address < ADDR_CPU_MAP + 4 * 256:
+        return 1, (address - ADDR_CPU_MAP) >> 2
+    return None
+
+
 @dataclass(frozen=True)
 class Departure:
     output: str
@@ -120,6 +137,7 @@
     tag: int
     handle: int
     kind: str
+    other: tuple = None
 
 
 # ----------------------------------------------------------------------------
@@ -146,6 +164,12 @@
         self.discards = [0] * QUEUES
         self.snapshot = None
         self.flushing = None
+        self.writes = {}
+        self.redirects = {}
+        self.racing = {}
+        self.switches = {}
+        self.races = 0
+        self.released = 0
 
     def end_sweep(self):
         self.device_map = [0] * 256
@@ -202,30 +226,106 @@
             self._dispatch(verdict, RELEASE)
             self.heads[queue] = (self.heads[queue] + 1) % TAG_SPAN
 
-    def action(self, verdict):
-        """Output, descriptor word and statistics class of a released record."""
+    def action(self, verdict, entry=None):
+        """Output, descriptor word and statistics class of a released record,
+        with the map entry given or else the one stored."""
         if verdict.code == PASS:
             return HOST, descriptor(verdict), CLASS_PASS
         if verdict.code == TX:
             return EGRESS, descriptor(verdict), CLASS_TRANSMIT
         if verdict.code == REDIRECT:
-            table = self.cpu_map if verdict.map_select else self.device_map
-            entry = table[verdict.key]
+            if entry is None:
+                table = self.cpu_map if verdict.map_select else self.device_map
+                entry = table[verdict.key]
             if entry >> 31:
                 output = CPU if verdict.map_select else EGRESS
                 return output, descriptor(verdict, entry & 0xFFFF, 1), CLASS_REDIRECT
+            # An invalid entry sends the packet to the host as a PASS
+            return HOST, descriptor(verdict, code=PASS), CLASS_PASS
         return FREE, verdict.handle, CLASS_DROP
 
+    def _count(self, queue, statistics_class, length, packets=1):
+        index = queue << 2 | statistics_class
+        self.packets[index] = (self.packets[index] + packets) & COUNTER_MASK
+        self.bytes[index] = (self.bytes[index] + packets * length) & COUNTER_MASK
+
     def _dispatch(self, verdict, kind):
         if kind == FLUSH:
             output, word, statistics_class = FREE, verdict.handle, CLASS_DROP
         else:
             output, word, statistics_class = self.action(verdict)
-        index = verdict.queue << 2 | statistics_class
-        self.packets[index] = (self.packets[index] + 1) & COUNTER_MASK
-        self.bytes[index] = (self.bytes[index] + verdict.length) & COUNTER_MASK
+        self._count(verdict.queue, statistics_class, verdict.length)
         self.departures.append(Departure(output, word, verdict.queue, verdict.tag,
                                          verdict.handle, kind))
+        if kind == RELEASE and verdict.code == REDIRECT:
+            self.redirects[verdict.handle] = (verdict, statistics_class, self.released)
+            self._mark_race(len(self.departures) - 1)
+        self.released += 1
+
+    # ------------------------------------------------------------------------
+    # Map writes racing with lookups
+    # ------------------------------------------------------------------------
+    def _mark_race(self, position):
+        departure = self.departures[position]
+        if departure.handle not in self.redirects or departure.handle in self.racing:
+            return
+        verdict, statistics_class, sequence = self.redirects[departure.handle]
+        slot = (verdict.map_select, verdict.key)
+        if slot not in self.writes:
+            return
+        race, data = self.writes[slot]
+        output, word, other_class = self.action(verdict, data)
+        if (output, word) == (departure.output, departure.word):
+            return
+        self.departures[position] = replace(departure, other=(output, word))
+        self.racing[departure.handle] = (race, verdict, statistics_class, other_class, sequence,
+                                         (output, word))
+
+    def start_map_write(self, address, data, departed=()):
+        """A map write's access starts. Until apb_write, a redirect on its key
+        that is released, or was released and is not in departed, may read
+        the old or the new entry."""
+        slot = map_slot(address)
+        if slot is None or self.sweeping:
+            return
+        self.races += 1
+        self.writes[slot] = (self.races, data & 0xFFFF_FFFF)
+        for position, departure in enumerate(self.departures):
+            if departure.handle not in departed:
+                self._mark_race(position)
+
+    def end_map_write(self, address):
+        """The access ended without a response, so the entry is not known."""
+        slot = map_slot(address)
+        if slot is not None:
+            self.writes.pop(slot, None)
+
+    def settle(self, output, word):
+        """The block sent a record on output with word. For a racing record,
+        keeps that outcome and its counts, and returns False when a record of
+        the same queue read the old entry after an earlier one read the new."""
+        handle = word & 0xFFFF_FFFF
+        if handle not in self.racing:
+            return True
+        race, verdict, old_class, new_class, sequence, other = self.racing.pop(handle)
+        new_entry = (output, word) == other
+        if new_entry:
+            self._count(verdict.queue, old_class, verdict.length, -1)
+            self._count(verdict.queue, new_class, verdict.length)
+        for position, departure in enumerate(self.departures):
+            if departure.handle == handle and departure.kind == RELEASE:
+                chosen = other if new_entry else (departure.output, departure.word)
+                self.departures[position] = replace(departure, output=chosen[0], word=chosen[1],
+                                                    other=None)
+                break
+
+        last_old, first_new = self.switches.get((race, verdict.queue), (-1, None))
+        if new_entry:
+            first_new = sequence if first_new is None else min(first_new, sequence)
+        else:
+            last_old = max(last_old, sequence)
+        self.switches[race, verdict.queue] = (last_old, first_new)
+        return first_new is None or last_old < first_new
 
     # ------------------------------------------------------------------------
     # Flush
@@ -312,11 +412,11 @@
                 return True
             self._flush(queue, data & 0xFFFF)
             return False
-        if ADDR_DEVICE_MAP <= address < ADDR_DEVICE_MAP + 4 * 256:
-            self.device_map[(address - ADDR_DEVICE_MAP) >> 2] = data
-            return False
-        if ADDR_CPU_MAP <= address < ADDR_CPU_MAP + 4 * 256:
-            self.cpu_map[(address - ADDR_CPU_MAP) >> 2] = data
+        slot = map_slot(address)
+        if slot is not None:
+            self.writes.pop(slot, None)
+            table = self.cpu_map if slot[0] else self.device_map
+            table[slot[1]] = data
             return False
         return True
 
@@ -326,4 +426,5 @@
     def take_departures(self):
         departures = self.departures
         self.departures = []
+        self.redirects = {}
         return departures
--- a/tests/check_trace.py
+++ b/tests/check_trace.py
@@ -80,10 +80,13 @@
 def check(lines):
     """Verdicts go through the model in the order the bench saw them. What left
     the block is compared for each output and queue, since the order across
-    queues is free, and buffer returns as a set for each queue."""
+    queues is free, and buffer returns as a set for each queue. From the start
+    of a map write to its completion a redirect on that key may leave with
+    either entry, and the model keeps the one seen."""
     model = None
     segment = Segment()
     handles = {}
+    departed = set()
     abandoned = {}
     problems = []
     counts = Counter()
@@ -117,10 +120,18 @@
             model.verdict(verdict)
             counts["in"] += 1
         elif tag == "OUT":
-            segment.observed.append((OUTPUT_NAMES[int(fields[2])], int(fields[3], 16)))
+            output, word = OUTPUT_NAMES[int(fields[2])], int(fields[3], 16)
+            segment.observed.append((output, word))
+            departed.add(word & 0xFFFF_FFFF)
+            if not model.settle(output, word):
+                problems.append(f"{output} handle {word & 0xFFFF_FFFF:08x}: read the old map entry "
+                                f"after an earlier record of its queue read the new")
             counts["out"] += 1
+        elif tag == "APB" and fields[2] == "S":
+            model.start_map_write(int(fields[3], 16), int(fields[4], 16), departed)
         elif tag == "APB" and fields[2] == "A":
             abandoned[int(fields[3], 16)] = int(fields[4], 16)
+            model.end_map_write(int(fields[3], 16))
         elif tag == "APB":
             write = fields[2] == "W"
             address, data, error, quiet = (int(fields[3], 16), int(fields[4], 16),
--- a/tests/test_verdict_engine_model.py
+++ b/tests/test_verdict_engine_model.py
@@ -2,6 +2,7 @@
 # test_verdict_engine_model.py  Directed cases for the reference model
 # ----------------------------------------------------------------------------
 import sys
+from dataclasses import replace
 from pathlib import Path
 
 import pytest
@@ -163,22 +164,107 @@
     model.apb_write(vem.ADDR_DEVICE_MAP + 4 * 9, 0x7FFF_FFFF)
 
     cases = [(0, 7, vem.EGRESS, 0x1234), (1, 8, vem.CPU, 0x4321),
-             (0, 9, vem.FREE, None), (1, 7, vem.FREE, None)]
+             (0, 9, vem.HOST, 0), (1, 7, vem.HOST, 0)]
     for tag, (map_select, key, output, target) in enumerate(cases):
         model.verdict(verdict(12, tag, vem.REDIRECT, 0x200 + tag, 10, map_select, key))
         (departure,) = model.take_departures()
         assert departure.output == output
-        if target is not None:
-            assert (departure.word >> 72) & 0xFFFF == target
-            assert (departure.word >> 88) & 1 == 1
-        else:
-            assert departure.word == 0x200 + tag
+        assert departure.word & 0xFFFF_FFFF == 0x200 + tag
+        assert (departure.word >> 72) & 0xFFFF == target
+        assert (departure.word >> 88) & 1 == (output != vem.HOST)
 
     assert counter(model, vem.ADDR_PACKETS, 12, vem.CLASS_REDIRECT) == 2
-    assert counter(model, vem.ADDR_PACKETS, 12, vem.CLASS_DROP) == 2
+    assert counter(model, vem.ADDR_PACKETS, 12, vem.CLASS_PASS) == 2
+    assert counter(model, vem.ADDR_BYTES, 12, vem.CLASS_PASS) == 20
+    assert counter(model, vem.ADDR_PACKETS, 12, vem.CLASS_DROP) == 0
     assert model.apb_read(vem.ADDR_DEVICE_MAP + 4 * 7) == (0x8ABC_1234, False)
 
 
+@pytest.mark.parametrize("map_select", [0, 1])
+def test_redirect_miss_is_a_pass(map_select):
+    model = VerdictEngineModel()
+    base = vem.ADDR_CPU_MAP if map_select else vem.ADDR_DEVICE_MAP
+    model.apb_write(base + 4 * 9, 0x7FFF_FFFF)
+    miss = verdict(13, 0, vem.REDIRECT, 0xCAFE_0009, 1500, map_select, 9)
+    model.verdict(miss)
+    (departure,) = model.take_departures()
+
+    assert departure.output == vem.HOST
+    assert departure.word == vem.descriptor(replace(miss, code=vem.PASS))
+    assert (departure.word >> 69) & 0x7 == vem.PASS
+    assert (departure.word >> 72) & 0xFFFF == 0
+    assert (departure.word >> 88) & 1 == 0
+    assert counter(model, vem.ADDR_PACKETS, 13, vem.CLASS_PASS) == 1
+    assert counter(model, vem.ADDR_BYTES, 13, vem.CLASS_PASS) == 1500
+    assert counter(model, vem.ADDR_PACKETS, 13, vem.CLASS_DROP) == 0
+
+
+# ----------------------------------------------------------------------------
+# Map writes racing with lookups
+# ----------------------------------------------------------------------------
+def racing_model():
+    """Queue 3 holds tags 1 and 2, redirects on device key 5, behind a missing
+    head. Key 5 is invalid and a write makes it valid."""
+    model = VerdictEngineModel()
+    model.apb_write(vem.ADDR_DEVICE_MAP + 4 * 5, 0x7FFF_0055)
+    for tag in (2, 1):
+        model.verdict(verdict(3, tag, vem.REDIRECT, 0x300 + tag, 100 + tag, 0, 5))
+    model.start_map_write(vem.ADDR_DEVICE_MAP + 4 * 5, 0x8000_0AAA)
+    model.verdict(verdict(3, 0, vem.REDIRECT, 0x300, 100, 0, 5))
+    return model
+
+
+def test_racing_redirect_takes_either_entry():
+    model = racing_model()
+    departures = model.take_departures()
+    assert [d.output for d in departures] == [vem.HOST] * 3
+    assert all(d.other[0] == vem.EGRESS and (d.other[1] >> 72) & 0xFFFF == 0x0AAA
+               for d in departures)
+
+    assert model.settle(vem.HOST, departures[0].word)
+    assert model.settle(*departures[1].other)
+    assert model.settle(*departures[2].other)
+    assert counter(model, vem.ADDR_PACKETS, 3, vem.CLASS_PASS) == 1
+    assert counter(model, vem.ADDR_BYTES, 3, vem.CLASS_PASS) == 100
+    assert counter(model, vem.ADDR_PACKETS, 3, vem.CLASS_REDIRECT) == 2
+    assert counter(model, vem.ADDR_BYTES, 3, vem.CLASS_REDIRECT) == 203
+
+    # Once the write completes the new entry alone is read
+    assert model.apb_write(vem.ADDR_DEVICE_MAP + 4 * 5, 0x8000_0AAA) is False
+    model.verdict(verdict(3, 3, vem.REDIRECT, 0x303, 10, 0, 5))
+    (departure,) = model.take_departures()
+    assert departure.output == vem.EGRESS and departure.other is None
+
+
+def test_racing_outcomes_switch_once_per_queue():
+    model = racing_model()
+    departures = model.take_departures()
+    assert model.settle(*departures[1].other)
+    assert model.settle(vem.HOST, departures[0].word)
+    assert not model.settle(vem.HOST, departures[2].word)
+
+
+def test_map_write_marks_records_still_in_the_block():
+    model = VerdictEngineModel()
+    model.apb_write(vem.ADDR_CPU_MAP + 4 * 6, 0x8000_1111)
+    model.verdict(verdict(4, 0, vem.REDIRECT, 0x400, 64, 1, 6))
+    model.verdict(verdict(4, 1, vem.REDIRECT, 0x401, 64, 1, 6))
+    model.verdict(verdict(4, 2, vem.REDIRECT, 0x402, 64, 1, 7))
+    model.start_map_write(vem.ADDR_CPU_MAP + 4 * 6, 0x0000_1111, departed={0x400})
+    others = [d.other for d in model.take_departures()]
+    assert others[0] is None and others[2] is None
+    assert others[1][0] == vem.HOST
+
+
+def test_abandoned_map_write_ends_the_race():
+    model = VerdictEngineModel()
+    model.start_map_write(vem.ADDR_DEVICE_MAP + 4 * 2, 0x8000_0002)
+    model.end_map_write(vem.ADDR_DEVICE_MAP + 4 * 2)
+    model.verdict(verdict(5, 0, vem.REDIRECT, 0x500, 64, 0, 2))
+    (departure,) = model.take_departures()
+    assert departure.output == vem.HOST and departure.other is None
+
+
 # ----------------------------------------------------------------------------
 # Flush
 # ----------------------------------------------------------------------------
@@ -271,3 +357,11 @@
     assert model.apb_read(vem.ADDR_QUEUE_ENABLE) == (0xFFFF_FFFF, False)
     model.verdict(verdict(0, 0))
     assert [d.tag for d in model.take_departures()] == [0]
+
+    # The sweep cleared the maps, so a redirect goes to the host as a PASS
+    model.verdict(verdict(0, 1, vem.REDIRECT, 0x101, 64, 0, 0))
+    (departure,) = model.take_departures()
+    assert departure.output == vem.HOST
+    assert (departure.word >> 69) & 0x7 == vem.PASS
+    assert counter(model, vem.ADDR_PACKETS, 0, vem.CLASS_PASS) == 2
+    assert counter(model, vem.ADDR_PACKETS, 0, vem.CLASS_REDIRECT) == 0
--- a/tests/test_check_trace.py
+++ b/tests/test_check_trace.py
@@ -3,12 +3,14 @@
 # ----------------------------------------------------------------------------
 import subprocess
 import sys
+from dataclasses import replace
 from pathlib import Path
 
 HERE = Path(__file__).resolve().parent
 sys.path.insert(0, str(HERE))
 
 import check_trace
+import verdict_engine_model as vem
 
 
 def good_lines():
@@ -39,3 +41,48 @@
 def test_untraced_log_fails():
     counts, problems = check_trace.check(["BENCH PASS"])
     assert problems
+
+
+def racing_lines(new_first, new_second):
+    """Tags 0 and 1 of queue 2, redirects on device key 5, looked up while a
+    write makes the invalid entry valid. Each leaves with the new entry's
+    outcome or the old one's as asked, and the quiet reads of the pass and
+    redirect packet counters follow."""
+    lines = ["TRACE WINDOW 64", "TRACE APB S 1014 80001234"]
+    outputs = []
+    for tag, new_entry in ((0, new_first), (1, new_second)):
+        verdict = vem.Verdict(2, tag, vem.REDIRECT, 0, 5, 0x0100_0010 + tag, 64)
+        lines.append(f"TRACE IN 0 {verdict.word():024x}")
+        if new_entry:
+            outputs.append(f"TRACE OUT 2 {vem.descriptor(verdict, 0x1234, 1):024x}")
+        else:
+            outputs.append(f"TRACE OUT 1 {vem.descriptor(replace(verdict, code=vem.PASS)):024x}")
+    redirected = new_first + new_second
+    reads = ["TRACE APB W 1014 80001234 0 1",
+             f"TRACE APB R 4048 {2 - redirected:08x} 0 1",
+             f"TRACE APB R 4058 {redirected:08x} 0 1"]
+    return lines + outputs + reads
+
+
+def test_racing_map_write_takes_either_entry():
+    for new_first, new_second in ((False, False), (False, True), (True, True)):
+        counts, problems = check_trace.check(racing_lines(new_first, new_second))
+        assert problems == [], (new_first, new_second)
+
+
+def test_racing_map_write_switches_once():
+    counts, problems = check_trace.check(racing_lines(True, False))
+    assert any("read the old map entry" in problem for problem in problems)
+
+
+def test_racing_counters_follow_the_entry_seen():
+    lines = racing_lines(False, True)
+    lines[-2] = "TRACE APB R 4048 00000002 0 1"
+    counts, problems = check_trace.check(lines)
+    assert any("APB read 4048" in problem for problem in problems)
+
+
+def test_map_write_without_start_is_exact():
+    lines = [line for line in racing_lines(False, True) if " APB S " not in line]
+    counts, problems = check_trace.check(lines)
+    assert problems

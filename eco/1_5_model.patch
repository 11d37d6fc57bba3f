# ----------------------------------------------------------------------------
# 1_5_model.patch  Release 1.5: model for the map ready bits
# ----------------------------------------------------------------------------

--- a/model/verdict_engine_model.py
+++ b/model/verdict_engine_model.py
@@ -13,11 +13,14 @@
 ``FLUSH_BUSY`` low, the queue no longer held disabled) when the caller says
 so through ``finish_flush``.
 
-A map write reaches the block at some edge between the start of its access
-and its acknowledge. The caller marks the start with ``start_map_write``, and
-until ``apb_write`` a redirect on that key may read either entry: its
-departure carries the new entry's outcome as ``other``, and ``settle`` keeps
-the outcome that the block showed.
+A write to a map entry or to ``MAP_READY`` reaches the block at some edge
+between the start of its access and its acknowledge. The caller marks the
+start with ``start_map_write``, and until ``apb_write`` a redirect that it
+affects may read the state before or after it: its departure carries the
+other outcome as ``other``, and ``settle`` keeps the outcome that the block
+showed. Such writes follow one another, so a redirect in the block across
+several of them may read the state after any of them, and the redirects of
+one queue read those states in tag order.
 """
 
 from dataclasses import dataclass, replace
@@ -63,6 +66,7 @@
 ADDR_ID           = 0x0000
 ADDR_CONFIG       = 0x0004
 ADDR_STATUS       = 0x0008
+ADDR_MAP_READY    = 0x000C
 ADDR_QUEUE_ENABLE = 0x0010
 ADDR_HEAD_WRITE   = 0x0014
 ADDR_HEAD         = 0x0100
@@ -72,6 +76,7 @@
 ADDR_PACKETS      = 0x4000
 ADDR_BYTES        = 0x5000
 ID_VALUE          = 0x5645_0001
+MAP_READY_MASK    = 0x3
 
 
 # ----------------------------------------------------------------------------
@@ -129,6 +134,18 @@
     return None
 
 
+def lookup_write(address):
+    """Whether a write to address can change where a redirect goes."""
+    return map_slot(address) is not None or address & 0xFFFC == ADDR_MAP_READY
+
+
+def readback(address, data):
+    """What a read of address returns after a write of data to it."""
+    if address & 0xFFFC == ADDR_MAP_READY:
+        return data & MAP_READY_MASK
+    return data & 0xFFFF_FFFF
+
+
 @dataclass(frozen=True)
 class Departure:
     output: str
@@ -164,10 +181,12 @@
         self.discards = [0] * QUEUES
         self.snapshot = None
         self.flushing = None
-        self.writes = {}
-        self.redirects = {}
+        self.map_ready = 0
+        self.write = None
+        self.lookups = {}
         self.racing = {}
-        self.switches = {}
+        self.settled = [[] for _ in range(QUEUES)]
+        self.broken = set()
         self.races = 0
         self.released = 0
 
@@ -226,9 +245,9 @@
             self._dispatch(verdict, RELEASE)
             self.heads[queue] = (self.heads[queue] + 1) % TAG_SPAN
 
-    def action(self, verdict, entry=None):
+    def action(self, verdict, entry=None, ready=None):
         """Output, descriptor word and statistics class of a released record,
-        with the map entry given or else the one stored."""
+        with the map entry and ready bits given or else the ones stored."""
         if verdict.code == PASS:
             return HOST, descriptor(verdict), CLASS_PASS
         if verdict.code == TX:
@@ -237,11 +256,15 @@
             if entry is None:
                 table = self.cpu_map if verdict.map_select else self.device_map
                 entry = table[verdict.key]
+            if ready is None:
+                ready = self.map_ready
             if entry >> 31:
                 output = CPU if verdict.map_select else EGRESS
                 return output, descriptor(verdict, entry & 0xFFFF, 1), CLASS_REDIRECT
-            # An invalid entry sends the packet to the host as a PASS
-            return HOST, descriptor(verdict, code=PASS), CLASS_PASS
+            # An invalid entry sends the packet to the host as a PASS once
+            # software has marked its map ready, and frees it before that
+            if (ready >> verdict.map_select) & 1:
+                return HOST, descriptor(verdict, code=PASS), CLASS_PASS
         return FREE, verdict.handle, CLASS_DROP
 
     def _count(self, queue, statistics_class, length, packets=1):
@@ -258,74 +281,88 @@
         self.departures.append(Departure(output, word, verdict.queue, verdict.tag,
                                          verdict.handle, kind))
         if kind == RELEASE and verdict.code == REDIRECT:
-            self.redirects[verdict.handle] = (verdict, statistics_class, self.released)
+            state = self.races - (self.write is not None)
+            self.lookups[verdict.handle] = (verdict, self.released,
+                                            [(state, output, word, statistics_class)])
             self._mark_race(len(self.departures) - 1)
         self.released += 1
 
     # ------------------------------------------------------------------------
     # Map writes racing with lookups
     # ------------------------------------------------------------------------
+    def _outcome(self, verdict, write):
+        address, data = write
+        if map_slot(address) == (verdict.map_select, verdict.key):
+            return self.action(verdict, entry=data)
+        if address & 0xFFFC == ADDR_MAP_READY:
+            return self.action(verdict, ready=data)
+        return self.action(verdict)
+
     def _mark_race(self, position):
         departure = self.departures[position]
-        if departure.handle not in self.redirects or departure.handle in self.racing:
+        if self.write is None or departure.kind != RELEASE or departure.handle not in self.lookups:
             return
-        verdict, statistics_class, sequence = self.redirects[departure.handle]
-        slot = (verdict.map_select, verdict.key)
-        if slot not in self.writes:
-            return
-        race, data = self.writes[slot]
-        output, word, other_class = self.action(verdict, data)
-        if (output, word) == (departure.output, departure.word):
-            return
-        self.departures[position] = replace(departure, other=(output, word))
-        self.racing[departure.handle] = (race, verdict, statistics_class, other_class, sequence,
-                                         (output, word))
+        verdict, sequence, outcomes = self.lookups[departure.handle]
+        state, write = self.write
+        outcomes.append((state, *self._outcome(verdict, write)))
+        base = outcomes[0][1:3]
+        others = [outcome[1:3] for outcome in outcomes if outcome[1:3] != base]
+        if others:
+            self.departures[position] = replace(departure, other=others[-1])
+            self.racing[departure.handle] = self.lookups[departure.handle]
 
     def start_map_write(self, address, data, departed=()):
-        """A map write's access starts. Until apb_write, a redirect on its key
-        that is released, or was released and is not in departed, may read
-        the old or the new entry."""
-        slot = map_slot(address)
-        if slot is None or self.sweeping:
+        """A write to a map entry or to MAP_READY starts. Until apb_write, a
+        redirect that is released, or was released and is not in departed,
+        may read the state before or after it."""
+        if not lookup_write(address) or self.sweeping:
             return
         self.races += 1
-        self.writes[slot] = (self.races, data & 0xFFFF_FFFF)
+        self.write = (self.races, (address & 0xFFFC, data & 0xFFFF_FFFF))
         for position, departure in enumerate(self.departures):
             if departure.handle not in departed:
                 self._mark_race(position)
 
     def end_map_write(self, address):
-        """The access ended without a response, so the entry is not known."""
-        slot = map_slot(address)
-        if slot is not None:
-            self.writes.pop(slot, None)
+        """The access ended without a response, so the state is not known."""
+        if self.write is not None and self.write[1][0] == address & 0xFFFC:
+            self.write = None
 
     def settle(self, output, word):
         """The block sent a record on output with word. For a racing record,
-        keeps that outcome and its counts, and returns False when a record of
-        the same queue read the old entry after an earlier one read the new."""
+        keeps that outcome and its counts, and returns False the first time
+        that a record of the queue read an older state than an earlier one."""
         handle = word & 0xFFFF_FFFF
         if handle not in self.racing:
             return True
-        race, verdict, old_class, new_class, sequence, other = self.racing.pop(handle)
-        new_entry = (output, word) == other
-        if new_entry:
-            self._count(verdict.queue, old_class, verdict.length, -1)
-            self._count(verdict.queue, new_class, verdict.length)
+        verdict, sequence, outcomes = self.racing.pop(handle)
+        seen = [outcome for outcome in outcomes if outcome[1:3] == (output, word)]
+        # An outcome of no state is left to the comparison, which reports it
+        if not seen:
+            return True
+
+        base_class, seen_class = outcomes[0][3], seen[0][3]
+        if seen_class != base_class:
+            self._count(verdict.queue, base_class, verdict.length, -1)
+            self._count(verdict.queue, seen_class, verdict.length)
         for position, departure in enumerate(self.departures):
             if departure.handle == handle and departure.kind == RELEASE:
-                chosen = other if new_entry else (departure.output, departure.word)
-                self.departures[position] = replace(departure, output=chosen[0], word=chosen[1],
+                self.departures[position] = replace(departure, output=output, word=word,
                                                     other=None)
                 break
 
-        last_old, first_new = self.switches.get((race, verdict.queue), (-1, None))
-        if new_entry:
-            first_new = sequence if first_new is None else min(first_new, sequence)
-        else:
-            last_old = max(last_old, sequence)
-        self.switches[race, verdict.queue] = (last_old, first_new)
-        return first_new is None or last_old < first_new
+        queue = verdict.queue
+        self.settled[queue].append((sequence, {outcome[0] for outcome in seen}))
+        if queue in self.broken:
+            return True
+        floor = -1
+        for _, states in sorted(self.settled[queue], key=lambda item: item[0]):
+            later = [state for state in states if state >= floor]
+            if not later:
+                self.broken.add(queue)
+                return False
+            floor = min(later)
+        return True
 
     # ------------------------------------------------------------------------
     # Flush
@@ -367,6 +404,8 @@
             return self.window_depth | QUEUES << 8, False
         if address == ADDR_STATUS:
             return 1 | (2 if self.flushing is not None else 0), False
+        if address == ADDR_MAP_READY:
+            return self.map_ready, False
         if address == ADDR_QUEUE_ENABLE:
             return self.enables, False
         if address == ADDR_HEAD_WRITE:
@@ -403,6 +442,12 @@
         address &= 0xFFFC
         data &= 0xFFFF_FFFF
 
+        if self.write is not None and self.write[1][0] == address:
+            self.write = None
+
+        if address == ADDR_MAP_READY:
+            self.map_ready = data & MAP_READY_MASK
+            return False
         if address == ADDR_QUEUE_ENABLE:
             self.enables = data
             return False
@@ -414,7 +459,6 @@
             return False
         slot = map_slot(address)
         if slot is not None:
-            self.writes.pop(slot, None)
             table = self.cpu_map if slot[0] else self.device_map
             table[slot[1]] = data
             return False
@@ -426,5 +470,5 @@
     def take_departures(self):
         departures = self.departures
         self.departures = []
-        self.redirects = {}
+        self.lookups = {}
         return departures
--- a/tests/check_trace.py
+++ b/tests/check_trace.py
@@ -21,7 +21,11 @@
 POISON_BASE  = 0xDEAD_0000
 
 # Registers that only software changes, compared whatever traffic is doing
-STABLE_RANGES = ((0x0000, 0x0008), (0x0010, 0x0018), (0x1000, 0x1400), (0x2000, 0x2400))
+STABLE_RANGES = ((0x0000, 0x0008), (0x000C, 0x0018), (0x1000, 0x1400), (0x2000, 0x2400))
+
+# Registers that a running core reads without error
+ALWAYS_READABLE = (vem.ADDR_ID, vem.ADDR_CONFIG, vem.ADDR_STATUS, vem.ADDR_MAP_READY,
+                   vem.ADDR_QUEUE_ENABLE)
 
 
 def stable(address):
@@ -81,13 +85,20 @@
     """Verdicts go through the model in the order the bench saw them. What left
     the block is compared for each output and queue, since the order across
     queues is free, and buffer returns as a set for each queue. From the start
-    of a map write to its completion a redirect on that key may leave with
-    either entry, and the model keeps the one seen."""
+    of a map or MAP_READY write to its completion a redirect that it affects
+    may leave with the state before or after it, and the model keeps the one
+    seen. An access abandoned by presetn may still land in the core, so its
+    window stays open until the next access, and a read that shows its data
+    applies it."""
     model = None
     segment = Segment()
     handles = {}
     departed = set()
     abandoned = {}
+    unsettled = None
+    writing = None
+    undone = None
+    held = False
     problems = []
     counts = Counter()
 
@@ -103,18 +114,28 @@
         if model is None:
             continue
 
+        # Verdicts may still enter in the cycles before a core reset reaches
+        # the block. Once a read has been refused for it, the ports accept
+        # none until the sweep ends, so the first to enter ends the sweep,
+        # which may be well before the testbench's READY line.
+        if tag == "IN":
+            verdict = Verdict.from_word(int(fields[3], 16))
+            poisoned = verdict.handle & 0xFFFF_0000 == POISON_BASE
+        if model.sweeping and (tag == "READY" or (tag == "IN" and held and not poisoned)):
+            segment.compare(handles, False, problems)
+            segment = Segment()
+            model.end_sweep()
+            held = False
+
         # Words that leave in the first cycles of a core reset belong to the
         # segment before it, so that segment is compared when the sweep ends
         if tag == "RESET":
             segment.departures = model.take_departures()
             model.core_reset()
-        elif tag == "READY" and model.sweeping:
-            segment.compare(handles, False, problems)
-            segment = Segment()
-            model.end_sweep()
+            undone = writing
+            held = False
         elif tag == "IN":
-            verdict = Verdict.from_word(int(fields[3], 16))
-            if model.sweeping or verdict.handle & 0xFFFF_0000 == POISON_BASE:
+            if model.sweeping or poisoned:
                 continue
             handles[verdict.handle] = verdict
             model.verdict(verdict)
@@ -125,25 +146,41 @@
             departed.add(word & 0xFFFF_FFFF)
             if not model.settle(output, word):
                 problems.append(f"{output} handle {word & 0xFFFF_FFFF:08x}: read the old map entry "
-                                f"after an earlier record of its queue read the new")
+                                f"or ready bit after an earlier record of its queue read the new")
             counts["out"] += 1
-        elif tag == "APB" and fields[2] == "S":
-            model.start_map_write(int(fields[3], 16), int(fields[4], 16), departed)
         elif tag == "APB" and fields[2] == "A":
-            abandoned[int(fields[3], 16)] = int(fields[4], 16)
-            model.end_map_write(int(fields[3], 16))
-        elif tag == "APB":
+            writing = None
+            unsettled = int(fields[3], 16)
+            abandoned[unsettled] = int(fields[4], 16)
+        elif tag == "APB" and fields[2] in ("S", "W", "R"):
+            address, data = int(fields[3], 16), int(fields[4], 16)
+            if address in abandoned and fields[2] in ("W", "R"):
+                value = abandoned.pop(address)
+                if fields[2] == "R" and data == vem.readback(address, value):
+                    model.apb_write(address, value)
+            if unsettled is not None:
+                model.end_map_write(unsettled)
+                unsettled = None
+            if fields[2] == "S":
+                writing = address
+                model.start_map_write(address, data, departed)
+                continue
+
             write = fields[2] == "W"
-            address, data, error, quiet = (int(fields[3], 16), int(fields[4], 16),
-                                           fields[5] == "1", fields[6] == "1")
+            error, quiet = fields[5] == "1", fields[6] == "1"
             counts["apb"] += 1
             if write:
+                # A write in its access at a core reset may have been done
+                # before the reset, which then cleared what it wrote
+                before_reset, writing, undone = address == undone, None, None
+                if model.sweeping and not error and before_reset:
+                    continue
                 model_error = model.apb_write(address, data)
                 if model_error != error:
                     problems.append(f"APB write {address:04x}: error {error}, model {model_error}")
                 continue
-            if address in abandoned and data == abandoned.pop(address):
-                model.apb_write(address, data)
+            if model.sweeping and error and address & 0xFFFC in ALWAYS_READABLE:
+                held = True
             if address & 0xFFFC == vem.ADDR_STATUS and not error and not data & 2:
                 model.finish_flush()
             model_data, model_error = model.apb_read(address)
--- a/tests/test_verdict_engine_model.py
+++ b/tests/test_verdict_engine_model.py
@@ -27,6 +27,13 @@
     model.take_departures()
 
 
+def loaded_model():
+    """Both maps marked ready, as a driver does after loading them."""
+    model = VerdictEngineModel()
+    assert model.apb_write(vem.ADDR_MAP_READY, 0x3) is False
+    return model
+
+
 def counter(model, base, queue, statistics_class):
     address = base + 8 * (queue << 2 | statistics_class)
     low, error_low = model.apb_read(address)
@@ -158,7 +165,7 @@
 
 
 def test_redirect_entries():
-    model = VerdictEngineModel()
+    model = loaded_model()
     model.apb_write(vem.ADDR_DEVICE_MAP + 4 * 7, 0x8ABC_1234)
     model.apb_write(vem.ADDR_CPU_MAP + 4 * 8, 0x8000_4321)
     model.apb_write(vem.ADDR_DEVICE_MAP + 4 * 9, 0x7FFF_FFFF)
@@ -182,7 +189,7 @@
 
 @pytest.mark.parametrize("map_select", [0, 1])
 def test_redirect_miss_is_a_pass(map_select):
-    model = VerdictEngineModel()
+    model = loaded_model()
     base = vem.ADDR_CPU_MAP if map_select else vem.ADDR_DEVICE_MAP
     model.apb_write(base + 4 * 9, 0x7FFF_FFFF)
     miss = verdict(13, 0, vem.REDIRECT, 0xCAFE_0009, 1500, map_select, 9)
@@ -205,7 +212,7 @@
 def racing_model():
     """Queue 3 holds tags 1 and 2, redirects on device key 5, behind a missing
     head. Key 5 is invalid and a write makes it valid."""
-    model = VerdictEngineModel()
+    model = loaded_model()
     model.apb_write(vem.ADDR_DEVICE_MAP + 4 * 5, 0x7FFF_0055)
     for tag in (2, 1):
         model.verdict(verdict(3, tag, vem.REDIRECT, 0x300 + tag, 100 + tag, 0, 5))
@@ -245,7 +252,7 @@
 
 
 def test_map_write_marks_records_still_in_the_block():
-    model = VerdictEngineModel()
+    model = loaded_model()
     model.apb_write(vem.ADDR_CPU_MAP + 4 * 6, 0x8000_1111)
     model.verdict(verdict(4, 0, vem.REDIRECT, 0x400, 64, 1, 6))
     model.verdict(verdict(4, 1, vem.REDIRECT, 0x401, 64, 1, 6))
@@ -257,7 +264,7 @@
 
 
 def test_abandoned_map_write_ends_the_race():
-    model = VerdictEngineModel()
+    model = loaded_model()
     model.start_map_write(vem.ADDR_DEVICE_MAP + 4 * 2, 0x8000_0002)
     model.end_map_write(vem.ADDR_DEVICE_MAP + 4 * 2)
     model.verdict(verdict(5, 0, vem.REDIRECT, 0x500, 64, 0, 2))
@@ -266,6 +273,204 @@
 
 
 # ----------------------------------------------------------------------------
+# Map ready bits
+# ----------------------------------------------------------------------------
+def test_map_ready_register():
+    model = VerdictEngineModel()
+    assert model.apb_read(vem.ADDR_MAP_READY) == (0, False)
+    for data, value in ((0x1, 1), (0x2, 2), (0x3, 3), (0x0, 0),
+                        (0xFFFF_FFFC, 0), (0xFFFF_FFFD, 1), (0x8000_0002, 2), (0xFFFF_FFFF, 3)):
+        assert model.apb_write(vem.ADDR_MAP_READY, data) is False
+        assert model.apb_read(vem.ADDR_MAP_READY) == (value, False)
+    assert model.apb_read(vem.ADDR_MAP_READY | 1) == (3, False)
+
+
+def test_map_ready_refused_in_reset_and_sweep():
+    model = loaded_model()
+    model.core_reset()
+    assert model.apb_read(vem.ADDR_MAP_READY) == (0, True)
+    assert model.apb_write(vem.ADDR_MAP_READY, 0x3) is True
+    model.end_sweep()
+    assert model.apb_read(vem.ADDR_MAP_READY) == (0, False)
+    assert model.apb_write(vem.ADDR_MAP_READY, 0x2) is False
+    assert model.apb_read(vem.ADDR_MAP_READY) == (2, False)
+
+
+@pytest.mark.parametrize("map_select", [0, 1])
+def test_miss_with_bit_clear_is_freed(map_select):
+    model = VerdictEngineModel()
+    model.apb_write(vem.ADDR_MAP_READY, 2 >> map_select)
+    base = vem.ADDR_CPU_MAP if map_select else vem.ADDR_DEVICE_MAP
+    model.apb_write(base + 4 * 9, 0x7FFF_FFFF)
+    for tag, key in enumerate((9, 10)):
+        model.verdict(verdict(14, tag, vem.REDIRECT, 0xCAFE_0000 + tag, 1500 + tag,
+                              map_select, key))
+    departures = model.take_departures()
+
+    assert [(d.output, d.word, d.kind) for d in departures] == \
+        [(vem.FREE, 0xCAFE_0000, vem.RELEASE), (vem.FREE, 0xCAFE_0001, vem.RELEASE)]
+    assert counter(model, vem.ADDR_PACKETS, 14, vem.CLASS_DROP) == 2
+    assert counter(model, vem.ADDR_BYTES, 14, vem.CLASS_DROP) == 3001
+    for statistics_class in (vem.CLASS_PASS, vem.CLASS_REDIRECT):
+        assert counter(model, vem.ADDR_PACKETS, 14, statistics_class) == 0
+
+
+@pytest.mark.parametrize("ready", [0, 1, 2, 3])
+def test_each_map_uses_its_own_bit(ready):
+    model = VerdictEngineModel()
+    model.apb_write(vem.ADDR_MAP_READY, ready)
+    model.apb_write(vem.ADDR_DEVICE_MAP + 4 * 3, 0x8000_0033)
+    model.apb_write(vem.ADDR_CPU_MAP + 4 * 4, 0x8000_0044)
+    cases = [(0, 3, vem.EGRESS), (1, 4, vem.CPU),
+             (0, 4, vem.HOST if ready & 1 else vem.FREE),
+             (1, 3, vem.HOST if ready & 2 else vem.FREE)]
+    for tag, (map_select, key, output) in enumerate(cases):
+        miss = verdict(15, tag, vem.REDIRECT, 0x500 + tag, 80, map_select, key)
+        model.verdict(miss)
+        (departure,) = model.take_departures()
+        assert departure.output == output, (map_select, key)
+        if output == vem.HOST:
+            assert departure.word == vem.descriptor(replace(miss, code=vem.PASS))
+        elif output == vem.FREE:
+            assert departure.word == 0x500 + tag
+
+    passed = bin(ready).count("1")
+    assert counter(model, vem.ADDR_PACKETS, 15, vem.CLASS_REDIRECT) == 2
+    assert counter(model, vem.ADDR_PACKETS, 15, vem.CLASS_PASS) == passed
+    assert counter(model, vem.ADDR_PACKETS, 15, vem.CLASS_DROP) == 2 - passed
+
+
+def test_clearing_a_bit_frees_again():
+    model = loaded_model()
+    model.verdict(verdict(16, 0, vem.REDIRECT, 0x600, 64, 1, 0))
+    model.apb_write(vem.ADDR_MAP_READY, 0x1)
+    model.verdict(verdict(16, 1, vem.REDIRECT, 0x601, 64, 1, 0))
+    model.verdict(verdict(16, 2, vem.REDIRECT, 0x602, 64, 0, 0))
+    assert [d.output for d in model.take_departures()] == [vem.HOST, vem.FREE, vem.HOST]
+
+
+# ----------------------------------------------------------------------------
+# MAP_READY writes racing with lookups
+# ----------------------------------------------------------------------------
+def ready_racing_model(before, after):
+    """Queue 6 holds tags 1 and 2, misses on the device map, behind a missing
+    head, while MAP_READY goes from before to after."""
+    model = VerdictEngineModel()
+    model.apb_write(vem.ADDR_MAP_READY, before)
+    for tag in (2, 1):
+        model.verdict(verdict(6, tag, vem.REDIRECT, 0x600 + tag, 100 + tag, 0, tag))
+    model.start_map_write(vem.ADDR_MAP_READY, after)
+    model.verdict(verdict(6, 0, vem.REDIRECT, 0x600, 100, 0, 0))
+    return model
+
+
+@pytest.mark.parametrize("before, after", [(0, 1), (1, 0), (2, 3), (3, 2)])
+def test_racing_ready_write_takes_either_rule(before, after):
+    model = ready_racing_model(before, after)
+    old, new = (vem.FREE, vem.HOST) if after & 1 else (vem.HOST, vem.FREE)
+    departures = model.take_departures()
+    assert [d.output for d in departures] == [old] * 3
+    assert all(d.other[0] == new for d in departures)
+
+    assert model.settle(departures[0].output, departures[0].word)
+    assert model.settle(*departures[1].other)
+    assert model.settle(*departures[2].other)
+    new_class = vem.CLASS_PASS if new == vem.HOST else vem.CLASS_DROP
+    old_class = vem.CLASS_PASS if old == vem.HOST else vem.CLASS_DROP
+    assert counter(model, vem.ADDR_PACKETS, 6, old_class) == 1
+    assert counter(model, vem.ADDR_BYTES, 6, old_class) == 100
+    assert counter(model, vem.ADDR_PACKETS, 6, new_class) == 2
+    assert counter(model, vem.ADDR_BYTES, 6, new_class) == 203
+
+    # After the completion only the new rule holds
+    assert model.apb_write(vem.ADDR_MAP_READY, after) is False
+    model.verdict(verdict(6, 3, vem.REDIRECT, 0x603, 10, 0, 3))
+    (departure,) = model.take_departures()
+    assert departure.output == new and departure.other is None
+
+
+def test_racing_ready_write_switches_once_per_queue():
+    model = ready_racing_model(0, 1)
+    departures = model.take_departures()
+    assert model.settle(*departures[1].other)
+    assert model.settle(departures[2].output, departures[2].word) is False
+
+
+def test_ready_write_on_one_map_leaves_the_other_alone():
+    model = ready_racing_model(0, 2)
+    departures = model.take_departures()
+    assert all(d.output == vem.FREE and d.other is None for d in departures)
+    assert model.racing == {}
+
+
+def test_racing_ready_write_spares_valid_entries():
+    model = VerdictEngineModel()
+    model.apb_write(vem.ADDR_DEVICE_MAP + 4 * 8, 0x8000_0808)
+    model.verdict(verdict(6, 0, vem.REDIRECT, 0x680, 64, 0, 8))
+    model.start_map_write(vem.ADDR_MAP_READY, 1)
+    model.verdict(verdict(6, 1, vem.REDIRECT, 0x681, 64, 0, 8))
+    assert [(d.output, d.other) for d in model.take_departures()] == [(vem.EGRESS, None)] * 2
+
+
+def test_ready_and_entry_writes_in_turn():
+    """Tag 0, a device miss, and tag 1, a CPU miss, of queue 7 stay in the
+    block while MAP_READY sets the CPU bit and then device key 5 becomes
+    valid. Tag 0 can change at the second write only and tag 1 at the first
+    only, so both freed must be taken as both reading the first state."""
+    tag_0 = verdict(7, 0, vem.REDIRECT, 0x700, 64, 0, 5)
+    tag_1 = verdict(7, 1, vem.REDIRECT, 0x701, 64, 1, 5)
+
+    def run():
+        model = VerdictEngineModel()
+        model.verdict(tag_1)
+        model.verdict(tag_0)
+        for address, data in ((vem.ADDR_MAP_READY, 0x2),
+                              (vem.ADDR_DEVICE_MAP + 4 * 5, 0x8000_0077)):
+            model.start_map_write(address, data)
+            assert model.apb_write(address, data) is False
+        departures = model.take_departures()
+        assert [d.handle for d in departures] == [0x700, 0x701]
+        assert [d.other[0] for d in departures] == [vem.EGRESS, vem.HOST]
+        return model
+
+    model = run()
+    assert model.settle(vem.FREE, 0x700)
+    assert model.settle(vem.FREE, 0x701)
+
+    model = run()
+    assert model.settle(vem.FREE, 0x700)
+    assert model.settle(vem.HOST, vem.descriptor(replace(tag_1, code=vem.PASS)))
+
+    model = run()
+    assert model.settle(vem.EGRESS, vem.descriptor(tag_0, 0x77, 1))
+    assert model.settle(vem.FREE, 0x701) is False
+    assert counter(model, vem.ADDR_PACKETS, 7, vem.CLASS_REDIRECT) == 1
+    assert counter(model, vem.ADDR_PACKETS, 7, vem.CLASS_DROP) == 1
+
+
+def test_ready_write_marks_released_records_only():
+    model = VerdictEngineModel()
+    model.apb_write(vem.ADDR_QUEUE_ENABLE, ~(1 << 9) & 0xFFFF_FFFF)
+    assert model.verdict(verdict(9, 0, vem.REDIRECT, 0x900, 64, 0, 1)) == vem.DISABLED
+    model.apb_write(vem.ADDR_QUEUE_ENABLE, 0xFFFF_FFFF)
+    model.verdict(verdict(9, 0, vem.REDIRECT, 0x900, 64, 0, 1))
+    model.start_map_write(vem.ADDR_MAP_READY, 1)
+    returned, released = model.take_departures()
+    assert returned.kind == vem.RETURN and returned.other is None
+    assert released.kind == vem.RELEASE and released.other[0] == vem.HOST
+
+
+def test_core_reset_ends_a_ready_write():
+    model = loaded_model()
+    model.start_map_write(vem.ADDR_MAP_READY, 0)
+    model.core_reset()
+    model.end_sweep()
+    model.verdict(verdict(8, 0, vem.REDIRECT, 0x800, 64, 0, 1))
+    (departure,) = model.take_departures()
+    assert departure.output == vem.FREE and departure.other is None
+
+
+# ----------------------------------------------------------------------------
 # Flush
 # ----------------------------------------------------------------------------
 def test_flush_releases_in_tag_order_as_drop():
@@ -333,17 +538,18 @@
     assert model.apb_read(vem.ADDR_STATUS) == (1, False)
     assert model.apb_read(vem.ADDR_QUEUE_ENABLE) == (0xFFFF_FFFF, False)
     assert model.apb_read(vem.ADDR_HEAD_WRITE) == (0, False)
-    assert model.apb_read(0x000C) == (0, True)
+    assert model.apb_read(vem.ADDR_MAP_READY) == (0, False)
+    assert model.apb_read(0x0018) == (0, True)
     assert model.apb_read(0x0180) == (0, True)
     for address in (vem.ADDR_ID, vem.ADDR_STATUS, vem.ADDR_HEAD, vem.ADDR_DISCARDS,
-                    vem.ADDR_PACKETS, vem.ADDR_BYTES + 4, 0x3000):
+                    vem.ADDR_PACKETS, vem.ADDR_BYTES + 4, 0x0018, 0x3000):
         assert model.apb_write(address, 0) is True
     assert model.apb_write(vem.ADDR_HEAD_WRITE, 3 << 16 | 5) is True
     assert model.apb_read(vem.ADDR_HEAD + 12) == (0, False)
 
 
 def test_core_reset_and_sweep():
-    model = VerdictEngineModel()
+    model = loaded_model()
     model.apb_write(vem.ADDR_DEVICE_MAP, 0x8000_0001)
     model.verdict(verdict(0, 3))
     model.apb_write(vem.ADDR_QUEUE_ENABLE, 0)
@@ -358,10 +564,19 @@
     model.verdict(verdict(0, 0))
     assert [d.tag for d in model.take_departures()] == [0]
 
-    # The sweep cleared the maps, so a redirect goes to the host as a PASS
+    # The reset cleared the maps and their ready bits, so a redirect is freed
+    assert model.apb_read(vem.ADDR_MAP_READY) == (0, False)
     model.verdict(verdict(0, 1, vem.REDIRECT, 0x101, 64, 0, 0))
     (departure,) = model.take_departures()
+    assert (departure.output, departure.word) == (vem.FREE, 0x101)
+    assert counter(model, vem.ADDR_PACKETS, 0, vem.CLASS_DROP) == 1
+    assert counter(model, vem.ADDR_PACKETS, 0, vem.CLASS_PASS) == 1
+    assert counter(model, vem.ADDR_PACKETS, 0, vem.CLASS_REDIRECT) == 0
+
+    # Once software marks the map ready the miss goes to the host as a PASS
+    model.apb_write(vem.ADDR_MAP_READY, 0x1)
+    model.verdict(verdict(0, 2, vem.REDIRECT, 0x102, 64, 0, 0))
+    (departure,) = model.take_departures()
     assert departure.output == vem.HOST
     assert (departure.word >> 69) & 0x7 == vem.PASS
     assert counter(model, vem.ADDR_PACKETS, 0, vem.CLASS_PASS) == 2
-    assert counter(model, vem.ADDR_PACKETS, 0, vem.CLASS_REDIRECT) == 0
--- a/tests/test_check_trace.py
+++ b/tests/test_check_trace.py
@@ -6,6 +6,8 @@
 from dataclasses import replace
 from pathlib import Path
 
+import pytest
+
 HERE = Path(__file__).resolve().parent
 sys.path.insert(0, str(HERE))
 
@@ -47,8 +49,9 @@
     """Tags 0 and 1 of queue 2, redirects on device key 5, looked up while a
     write makes the invalid entry valid. Each leaves with the new entry's
     outcome or the old one's as asked, and the quiet reads of the pass and
-    redirect packet counters follow."""
-    lines = ["TRACE WINDOW 64", "TRACE APB S 1014 80001234"]
+    redirect packet counters follow. Both maps are marked ready first."""
+    lines = ["TRACE WINDOW 64", "TRACE APB S 000c 00000003", "TRACE APB W 000c 00000003 0 1",
+             "TRACE APB S 1014 80001234"]
     outputs = []
     for tag, new_entry in ((0, new_first), (1, new_second)):
         verdict = vem.Verdict(2, tag, vem.REDIRECT, 0, 5, 0x0100_0010 + tag, 64)
@@ -83,6 +86,286 @@
 
 
 def test_map_write_without_start_is_exact():
-    lines = [line for line in racing_lines(False, True) if " APB S " not in line]
+    lines = [line for line in racing_lines(False, True) if " APB S 1014 " not in line]
     counts, problems = check_trace.check(lines)
     assert problems
+
+
+# ----------------------------------------------------------------------------
+# Map ready bits
+# ----------------------------------------------------------------------------
+QUEUE = 4
+KEY   = 9
+
+
+def miss(tag, map_select=0):
+    return vem.Verdict(QUEUE, tag, vem.REDIRECT, map_select, KEY, 0x0400_0000 + tag, 200 + tag)
+
+
+def leaves(verdict, to_host):
+    if to_host:
+        return f"TRACE OUT 1 {vem.descriptor(replace(verdict, code=vem.PASS)):024x}"
+    return f"TRACE OUT 0 {verdict.handle:024x}"
+
+
+def swap(lines, old, new):
+    """A copy of lines with the one line old replaced by new."""
+    assert lines.count(old) == 1
+    return [new if line == old else line for line in lines]
+
+
+def write(address, data, error=0):
+    return [f"TRACE APB S {address:04x} {data:08x}",
+            f"TRACE APB W {address:04x} {data:08x} {error} 1"]
+
+
+def read(address, data, error=0):
+    return [f"TRACE APB R {address:04x} {data:08x} {error} 1"]
+
+
+def class_reads(passed, dropped):
+    """Quiet reads of queue 4's pass and drop packet counters."""
+    return (read(vem.ADDR_PACKETS + 8 * (QUEUE << 2 | vem.CLASS_PASS), passed)
+            + read(vem.ADDR_PACKETS + 8 * (QUEUE << 2 | vem.CLASS_DROP), dropped))
+
+
+def ready_race_lines(outcomes, before=0, after=1, map_select=0):
+    """MAP_READY goes from before to after while tags 0, 1 and 2 of queue 4,
+    misses on the given map, are looked up. Each leaves on host receive or
+    buffer free as outcomes say, tag 3 follows the write's completion and
+    takes the new rule, and MAP_READY and the counters are read back."""
+    bit = 1 << map_select
+    lines = ["TRACE WINDOW 64"] + write(vem.ADDR_MAP_READY, before)
+    lines.append(f"TRACE APB S 000c {after:08x}")
+    lines += [f"TRACE IN 0 {miss(tag, map_select).word():024x}" for tag in (1, 2, 0)]
+    lines += [leaves(miss(tag, map_select), to_host) for tag, to_host in enumerate(outcomes)]
+    lines.append(f"TRACE APB W 000c {after:08x} 0 0")
+    lines.append(f"TRACE IN 1 {miss(3, map_select).word():024x}")
+    lines.append(leaves(miss(3, map_select), bool(after & bit)))
+    passed = sum(outcomes) + bool(after & bit)
+    return lines + read(vem.ADDR_MAP_READY, after) + class_reads(passed, 4 - passed)
+
+
+def test_map_ready_reads_back():
+    lines = (["TRACE WINDOW 64"] + read(vem.ADDR_MAP_READY, 0)
+             + write(vem.ADDR_MAP_READY, 0xFFFF_FFFE) + read(vem.ADDR_MAP_READY, 2)
+             + write(vem.ADDR_MAP_READY, 0xFFFF_FFFD) + read(vem.ADDR_MAP_READY, 1))
+    counts, problems = check_trace.check(lines)
+    assert problems == [] and counts["apb"] == 5
+
+
+def test_map_ready_read_is_compared_under_traffic():
+    lines = ["TRACE WINDOW 64"] + write(vem.ADDR_MAP_READY, 3)
+    lines.append("TRACE APB R 000c 00000001 0 0")
+    counts, problems = check_trace.check(lines)
+    assert any("APB read 000c" in problem for problem in problems)
+
+
+@pytest.mark.parametrize("map_select", [0, 1])
+def test_bit_clear_frees_and_bit_set_passes(map_select):
+    for ready in (0, 1 << map_select):
+        to_host = bool(ready)
+        lines = ["TRACE WINDOW 64"] + write(vem.ADDR_MAP_READY, ready)
+        lines += [f"TRACE IN 0 {miss(tag, map_select).word():024x}" for tag in range(2)]
+        lines += [leaves(miss(tag, map_select), to_host) for tag in range(2)]
+        lines += class_reads(2 * to_host, 2 * (not to_host))
+        counts, problems = check_trace.check(lines)
+        assert problems == [], ready
+
+        lines = swap(lines, leaves(miss(1, map_select), to_host),
+                     leaves(miss(1, map_select), not to_host))
+        counts, problems = check_trace.check(lines)
+        assert any(f"queue {QUEUE}: " in problem for problem in problems), ready
+
+
+def test_other_maps_bit_is_not_used():
+    for ready, map_select in ((2, 0), (1, 1)):
+        lines = ["TRACE WINDOW 64"] + write(vem.ADDR_MAP_READY, ready)
+        lines.append(f"TRACE IN 0 {miss(0, map_select).word():024x}")
+        lines.append(leaves(miss(0, map_select), True))
+        counts, problems = check_trace.check(lines)
+        assert any(f"host queue {QUEUE}" in problem for problem in problems), ready
+
+
+def ready_change(map_select, other_set, setting):
+    """MAP_READY before and after a write that sets or clears the bit of the
+    given map, with the other map's bit held."""
+    bit = 1 << map_select
+    other = (2 >> map_select) if other_set else 0
+    return (other, other | bit) if setting else (other | bit, other)
+
+
+@pytest.mark.parametrize("setting", [True, False])
+@pytest.mark.parametrize("other_set", [False, True])
+@pytest.mark.parametrize("map_select", [0, 1])
+def test_racing_ready_write_takes_either_rule(map_select, other_set, setting):
+    before, after = ready_change(map_select, other_set, setting)
+    new = setting
+    for outcomes in ((not new,) * 3, (not new, not new, new), (not new, new, new), (new,) * 3):
+        counts, problems = check_trace.check(ready_race_lines(outcomes, before, after, map_select))
+        assert problems == [], outcomes
+
+
+@pytest.mark.parametrize("setting", [True, False])
+@pytest.mark.parametrize("map_select", [0, 1])
+def test_racing_ready_write_switches_once(map_select, setting):
+    before, after = ready_change(map_select, False, setting)
+    new = setting
+    counts, problems = check_trace.check(ready_race_lines((new, not new, new), before, after,
+                                                          map_select))
+    assert any("read the old map entry or ready bit" in problem for problem in problems)
+
+
+def test_ready_write_on_the_other_map_does_not_race():
+    counts, problems = check_trace.check(ready_race_lines((True, True, True), 0, 2))
+    assert any(f"host queue {QUEUE}" in problem for problem in problems)
+
+
+def test_new_rule_after_ready_write_completes():
+    lines = swap(ready_race_lines((False, False, False)), leaves(miss(3), True),
+                 leaves(miss(3), False))
+    counts, problems = check_trace.check(lines)
+    assert any(f"free queue {QUEUE}" in problem for problem in problems)
+
+
+def test_racing_counters_follow_the_rule_seen():
+    drop_counter = vem.ADDR_PACKETS + 8 * (QUEUE << 2 | vem.CLASS_DROP)
+    lines = swap(ready_race_lines((False, True, True)), read(drop_counter, 1)[0],
+                 read(drop_counter, 2)[0])
+    counts, problems = check_trace.check(lines)
+    assert any("APB read 4080" in problem for problem in problems)
+
+
+def test_ready_and_entry_writes_in_turn():
+    """Tags 0 and 1 stay in the block across a MAP_READY write that sets the
+    device bit and a map write that makes key 9 valid, so each may leave
+    freed, passed or redirected, in that order within the queue."""
+    outcomes = {"free": lambda tag: leaves(miss(tag), False),
+                "host": lambda tag: leaves(miss(tag), True),
+                "tx": lambda tag: f"TRACE OUT 2 {vem.descriptor(miss(tag), 0x0099, 1):024x}"}
+    order = ["free", "host", "tx"]
+    for first in order:
+        for second in order:
+            lines = ["TRACE WINDOW 64"]
+            lines += [f"TRACE IN 0 {miss(tag).word():024x}" for tag in (1, 0)]
+            lines += write(vem.ADDR_MAP_READY, 1)
+            lines += write(vem.ADDR_DEVICE_MAP + 4 * KEY, 0x8000_0099)
+            lines += [outcomes[first](0), outcomes[second](1)]
+            counts, problems = check_trace.check(lines)
+            if order.index(first) <= order.index(second):
+                assert problems == [], (first, second)
+            else:
+                assert any("read the old map entry" in problem for problem in problems), \
+                    (first, second)
+
+
+def test_refused_ready_write_changes_nothing():
+    lines = (["TRACE WINDOW 64", "TRACE RESET"] + write(vem.ADDR_MAP_READY, 3, error=1)
+             + read(vem.ADDR_MAP_READY, 0, error=1) + ["TRACE READY"]
+             + read(vem.ADDR_MAP_READY, 0)
+             + [f"TRACE IN 0 {miss(0).word():024x}", leaves(miss(0), False)])
+    counts, problems = check_trace.check(lines)
+    assert problems == []
+
+    lines = swap(lines, "TRACE APB W 000c 00000003 1 1", "TRACE APB W 000c 00000003 0 1")
+    counts, problems = check_trace.check(lines)
+    assert any("APB write 000c" in problem for problem in problems)
+
+
+def test_core_reset_clears_the_bits():
+    lines = (["TRACE WINDOW 64"] + write(vem.ADDR_MAP_READY, 3)
+             + ["TRACE RESET", "TRACE READY"]
+             + [f"TRACE IN 0 {miss(0).word():024x}", leaves(miss(0), False)]
+             + read(vem.ADDR_MAP_READY, 0))
+    counts, problems = check_trace.check(lines)
+    assert problems == []
+
+    lines = swap(lines, leaves(miss(0), False), leaves(miss(0), True))
+    counts, problems = check_trace.check(lines)
+    assert any(f"host queue {QUEUE}" in problem for problem in problems)
+
+
+def test_presetn_keeps_the_bits():
+    lines = (["TRACE WINDOW 64"] + write(vem.ADDR_MAP_READY, 3) + ["TRACE APB_RESET"]
+             + read(vem.ADDR_MAP_READY, 3)
+             + [f"TRACE IN 0 {miss(0).word():024x}", leaves(miss(0), True)])
+    counts, problems = check_trace.check(lines)
+    assert problems == []
+
+    lines = swap(lines, read(vem.ADDR_MAP_READY, 3)[0], read(vem.ADDR_MAP_READY, 0)[0])
+    counts, problems = check_trace.check(lines)
+    assert any("APB read 000c" in problem for problem in problems)
+
+
+@pytest.mark.parametrize("landed", [False, True])
+def test_abandoned_ready_write(landed):
+    """presetn abandons a write that sets both bits while tag 0 is looked up.
+    The next read of MAP_READY tells whether it landed in the core, and tag 1
+    then follows that rule."""
+    lines = ["TRACE WINDOW 64", "TRACE APB S 000c ffffffff",
+             f"TRACE IN 0 {miss(0).word():024x}", leaves(miss(0), landed),
+             "TRACE APB A 000c ffffffff", "TRACE APB_RESET",
+             *read(vem.ADDR_MAP_READY, 3 if landed else 0),
+             f"TRACE IN 0 {miss(1).word():024x}", leaves(miss(1), landed)]
+    counts, problems = check_trace.check(lines)
+    assert problems == []
+
+    lines = swap(lines, leaves(miss(1), landed), leaves(miss(1), not landed))
+    counts, problems = check_trace.check(lines)
+    assert any(f"queue {QUEUE}: " in problem for problem in problems)
+
+
+def test_bad_map_ready_trace_fails():
+    result = subprocess.run([sys.executable, str(HERE / "check_trace.py"),
+                             str(HERE / "cases" / "trace_bad_map_ready.log")],
+                            capture_output=True, text=True, check=False)
+    assert result.returncode == 1
+    assert "free handle 04000001: read the old map entry or ready bit" in result.stdout
+    assert f"free queue {QUEUE}" in result.stdout
+    assert "0 passed, 1 failed" in result.stdout
+
+
+# ----------------------------------------------------------------------------
+# Core reset
+# ----------------------------------------------------------------------------
+def reset_lines(to_host):
+    """Both bits set, then a core reset. Tag 5 enters before the reset reaches
+    the block and is lost, the reset refuses a STATUS read, and tag 0, a miss,
+    enters as soon as the sweep ends, before the testbench's READY line."""
+    poison = vem.Verdict(0, 0, vem.PASS, 0, 0, check_trace.POISON_BASE, 64)
+    return (["TRACE WINDOW 64"] + write(vem.ADDR_MAP_READY, 3)
+            + ["TRACE RESET", f"TRACE IN 1 {miss(5).word():024x}",
+               f"TRACE IN 0 {poison.word():024x}"]
+            + read(vem.ADDR_STATUS, 0, error=1)
+            + [f"TRACE IN 2 {miss(0).word():024x}", leaves(miss(0), to_host)]
+            + read(vem.ADDR_STATUS, 1) + ["TRACE READY"]
+            + read(vem.ADDR_MAP_READY, 0) + class_reads(int(to_host), int(not to_host)))
+
+
+def test_miss_right_after_the_sweep_is_freed():
+    counts, problems = check_trace.check(reset_lines(False))
+    assert problems == [] and counts["in"] == 1
+
+    counts, problems = check_trace.check(reset_lines(True))
+    assert any(f"host queue {QUEUE}" in problem for problem in problems)
+
+
+def test_verdict_before_the_reset_reaches_the_block_is_lost():
+    lines = reset_lines(False)
+    lines.insert(lines.index("TRACE RESET") + 2, leaves(miss(5), False))
+    counts, problems = check_trace.check(lines)
+    assert any("04000005 never entered" in problem for problem in problems)
+
+
+def test_write_done_before_a_core_reset():
+    lines = (["TRACE WINDOW 64", "TRACE APB S 000c 00000003", "TRACE RESET",
+              "TRACE APB W 000c 00000003 0 1"] + read(vem.ADDR_STATUS, 0, error=1)
+             + ["TRACE READY"] + read(vem.ADDR_MAP_READY, 0))
+    counts, problems = check_trace.check(lines)
+    assert problems == []
+
+    # A write that starts after the reset is refused until the sweep ends
+    lines = (["TRACE WINDOW 64", "TRACE RESET"] + write(vem.ADDR_MAP_READY, 3)
+             + ["TRACE READY"])
+    counts, problems = check_trace.check(lines)
+    assert any("APB write 000c: error False, model True" in problem for problem in problems)
--- /dev/null
+++ b/tests/cases/trace_bad_map_ready.log
@@ -0,0 +1,17 @@
+Hand-written trace in the testbench's format. A MAP_READY write sets the
+device map's bit while queue 4 releases tags 0, 1 and 2, redirects on the
+invalid device key 9. Tag 1 is made to leave on buffer free after tag 0 left
+on host receive, and tag 3, released after the write completed, is freed
+too, so check_trace.py must fail on it.
+TRACE WINDOW 64
+TRACE APB S 000c 00000001
+TRACE IN 0 000001920800000212800024
+TRACE IN 0 000001940800000412800044
+TRACE IN 0 000001900800000012800004
+TRACE OUT 1 00000040000400c804000000
+TRACE OUT 0 000000000000000004000001
+TRACE OUT 1 00000040004400ca04000002
+TRACE APB W 000c 00000001 0 0
+TRACE IN 1 000001960800000612800064
+TRACE OUT 0 000000000000000004000003
+TRACE APB R 000c 00000001 0 1

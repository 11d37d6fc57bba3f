# ----------------------------------------------------------------------------
# 1_7_model.patch  Release 1.7: model for verdicts around a head load
# ----------------------------------------------------------------------------

A verdict of a flushing queue is classified against the old head as a verdict
of a disabled queue until the head load, and against the new head after it,
however software sets QUEUE_ENABLE during the flush. The trace shows the load
only through a later STATUS read, so from the HEAD_WRITE to that read the
model classifies each verdict of the queue against the old head and notes in
the flush's Load where the new head would change its buffer return. The trace
check keeps the one point in grant order at which the returns seen change
from the old head to the new, and fails a trace that no such point fits. A
verdict that the new head would accept fixes the point after it, because the
model holds no record for it. A hand-written bad trace stores a late verdict
against the old head, as release 1.6 did, and it leaves on host receive under
a tag of the new window.

--- a/model/verdict_engine_model.py
+++ b/model/verdict_engine_model.py
@@ -12,13 +12,23 @@
 
 A flush releases its records within the ``HEAD_WRITE`` that starts it, and
 ends (the head loaded, ``FLUSH_BUSY`` low, the queue no longer held disabled)
-when the caller says so through ``finish_flush``. Until then the old head
-stands, and a copy of a released record is a duplicate whose buffer is kept,
-because the block leaves the slot bits of the released records set. A verdict
-for a slot that was empty, or beyond the window, is discarded as disabled and
-its buffer is returned. The head load empties the queue's row. From
-``finish_flush`` on, a released tag is classified against the new head alone,
-as a duplicate behind it or as a new verdict in its window.
+when the caller says so through ``finish_flush``. Until the head load the old
+head stands, and a copy of a released record is a duplicate whose buffer is
+kept, because the block leaves the slot bits of the released records set. A
+verdict for a slot that was empty, or beyond the window, is discarded as
+disabled and its buffer is returned. The head load empties the queue's row.
+From then on a released tag is classified against the new head alone, as a
+duplicate behind it or as a new verdict in its window.
+
+The caller learns of the head load only at ``finish_flush``, some cycles after
+it, so a verdict of the flushing queue before that may have been checked
+against either head. The model classifies it against the old head, and where
+the new head would make it differ in its buffer return, the flush's ``Load``
+notes both outcomes in grant order. The block loads the head once, so the
+verdicts checked against the old head come first, and ``settle_loads`` keeps
+the point between the two groups that the block's buffer frees show. The
+model holds no record that only the new head would accept, so such a verdict
+pins the point after it.
 
 A write to a map entry or to ``MAP_READY`` reaches the block at some edge
 between the start of its access and its acknowledge. The caller marks the
@@ -30,7 +40,8 @@
 one queue read those states in tag order.
 """
 
-from dataclasses import dataclass, replace
+from collections import Counter
+from dataclasses import dataclass, field, replace
 
 # ----------------------------------------------------------------------------
 # Constants
@@ -66,6 +77,7 @@
 DUPLICATE     = "duplicate"
 AHEAD         = "ahead"
 DISABLED      = "disabled"
+RETURNED      = (AHEAD, DISABLED)
 
 # ----------------------------------------------------------------------------
 # Register map
@@ -162,6 +174,54 @@
     handle: int
     kind: str
     other: tuple = None
+    load: tuple = None
+
+
+@dataclass
+class Load:
+    """Verdicts of a flushed queue that may have met either head, by place in
+    grant order. A return that only the old head gives is a departure whose
+    load is (flush, place), and after[place] holds the return that only the new
+    head gives. A point p means that places below p met the old head, and no
+    point lies below floor."""
+    flush: int
+    queue: int
+    head: int
+    after: list = field(default_factory=list)
+    floor: int = 0
+
+    def sent(self, before, point):
+        return ([d for d in before if d.load[1] < point]
+                + [d for d in self.after[point:] if d is not None])
+
+
+def settle_loads(departures, loads, freed, complete=True):
+    """Departures with the returns of each load kept for the first point that
+    the buffer frees fit, freed counting the handles seen on buffer free. The
+    fit is exact for a complete trace and a subset for one that a core reset
+    cut short. Returns the departures and the loads that no point fits, for
+    which the point nearest the frees is kept."""
+    kept = [d for d in departures if d.load is None]
+    spare = freed - Counter(d.handle for d in kept if d.output == FREE)
+    unfit = []
+    for load in loads:
+        before = [d for d in departures if d.load is not None and d.load[0] == load.flush]
+        offered = Counter(d.handle for d in load.sent(before, 0) + load.sent(before, len(load.after)))
+        seen = Counter({handle: min(spare[handle], count) for handle, count in offered.items()})
+        choices = [load.sent(before, point) for point in range(load.floor, len(load.after) + 1)]
+
+        def misses(sent):
+            need = Counter(d.handle for d in sent)
+            if complete:
+                return (need - seen).total() + (seen - need).total()
+            return (seen - need).total()
+
+        sent = min(choices, key=misses)
+        if misses(sent):
+            unfit.append(load)
+        kept += sent
+        spare -= Counter(d.handle for d in sent)
+    return kept, unfit
 
 
 # ----------------------------------------------------------------------------
@@ -174,6 +234,7 @@
             raise ValueError("window depth must be 32 to 64")
         self.window_depth = window_depth
         self.departures = []
+        self.flushes = 0
         self.core_reset()
         self.end_sweep()
 
@@ -188,6 +249,7 @@
         self.discards = [0] * QUEUES
         self.snapshot = None
         self.flushing = None
+        self.loads = []
         self.map_ready = 0
         self.write = None
         self.lookups = {}
@@ -221,19 +283,41 @@
             return self.flushing[2]
         return self.records[queue]
 
-    def classify(self, verdict):
-        queue = verdict.queue
-        distance = (verdict.tag - self.heads[queue]) % TAG_SPAN
+    def _classify(self, verdict, head, valid, enabled):
+        distance = (verdict.tag - head) % TAG_SPAN
         if distance >= BEHIND:
             return DUPLICATE
-        if distance < self.window_depth and verdict.tag in self._valid_tags(queue):
+        if distance < self.window_depth and verdict.tag in valid:
             return DUPLICATE
-        if not self.accepting(queue):
+        if not enabled:
             return DISABLED
         if distance >= self.window_depth:
             return AHEAD
         return ACCEPTED
 
+    def classify(self, verdict):
+        queue = verdict.queue
+        return self._classify(verdict, self.heads[queue], self._valid_tags(queue),
+                              self.accepting(queue))
+
+    def _place(self, verdict, result):
+        """Notes how the flushing queue's new head would classify a verdict.
+        Returns the load of a return that only the old head gives."""
+        queue, new_head, _, load = self.flushing
+        loaded = self._classify(verdict, new_head, (), self.enabled(queue))
+        if loaded == ACCEPTED:
+            load.floor = len(load.after)
+            return None
+        if (loaded in RETURNED) == (result in RETURNED):
+            return None
+        place = len(load.after)
+        if loaded in RETURNED:
+            load.after.append(Departure(FREE, verdict.handle, queue, verdict.tag,
+                                        verdict.handle, RETURN))
+            return None
+        load.after.append(None)
+        return (load.flush, place)
+
     def verdict(self, verdict):
         if self.sweeping:
             raise RuntimeError("no port accepts a verdict during reset or sweep")
@@ -246,9 +330,12 @@
             return result
 
         self.discards[queue] = (self.discards[queue] + 1) & DISCARD_MASK
-        if result in (AHEAD, DISABLED):
+        load = None
+        if self.flushing is not None and self.flushing[0] == queue:
+            load = self._place(verdict, result)
+        if result in RETURNED:
             self.departures.append(Departure(FREE, verdict.handle, queue, verdict.tag,
-                                             verdict.handle, RETURN))
+                                             verdict.handle, RETURN, load=load))
         return result
 
     def _release(self, queue):
@@ -389,12 +476,15 @@
                 self._dispatch(records.pop(tag), FLUSH)
                 released.add(tag)
         records.clear()
-        self.flushing = (queue, new_head, frozenset(released))
+        self.flushes += 1
+        load = Load(self.flushes, queue, new_head)
+        self.loads.append(load)
+        self.flushing = (queue, new_head, frozenset(released), load)
 
     def finish_flush(self):
         """The flush loads the new head and clears the queue's row."""
         if self.flushing is not None:
-            queue, new_head, _ = self.flushing
+            queue, new_head, _, _ = self.flushing
             self.heads[queue] = new_head
             self.flushing = None
 
@@ -488,3 +578,8 @@
         self.departures = []
         self.lookups = {}
         return departures
+
+    def take_loads(self):
+        loads = self.loads
+        self.loads = []
+        return loads
--- a/tests/check_trace.py
+++ b/tests/check_trace.py
@@ -38,13 +38,29 @@
     def __init__(self):
         self.observed = []
         self.departures = []
+        self.loads = []
+
+    def take(self, model):
+        self.departures = model.take_departures()
+        self.loads = model.take_loads()
 
     def compare(self, handles, complete, problems):
+        freed = Counter(word & 0xFFFF_FFFF for output, word in self.observed
+                        if output == vem.FREE and word & 0xFFFF_FFFF in handles)
+        departures, unfit = vem.settle_loads(self.departures, self.loads, freed, complete)
+        for load in unfit:
+            problems.append(f"free queue {load.queue}: a verdict met the old head after an earlier "
+                            f"one met the new head {load.head:04x}")
+
+        # A return that the settled load point leaves out still counts as a return
+        kind_of = {departure.handle: departure.kind for departure in self.departures}
+        kind_of.update((departure.handle, departure.kind) for load in self.loads
+                       for departure in load.after if departure is not None)
+        kind_of.update((departure.handle, departure.kind) for departure in departures)
+
         expected = defaultdict(list)
         returns_expected = defaultdict(Counter)
-        kind_of = {}
-        for departure in self.departures:
-            kind_of[departure.handle] = departure.kind
+        for departure in departures:
             if departure.kind == vem.RETURN:
                 returns_expected[departure.queue][departure.handle] += 1
             else:
@@ -81,11 +97,9 @@
                                 f"({sum(extra.values())} extra, {sum(short.values())} missing)")
 
         # Buffers freed more often than the model frees them
-        frees_expected = Counter(departure.handle for departure in self.departures
+        frees_expected = Counter(departure.handle for departure in departures
                                  if departure.output == vem.FREE)
-        frees_observed = Counter(word & 0xFFFF_FFFF for output, word in self.observed
-                                 if output == vem.FREE and word & 0xFFFF_FFFF in handles)
-        for handle, count in sorted(frees_observed.items()):
+        for handle, count in sorted(freed.items()):
             if count > frees_expected[handle]:
                 problems.append(f"free handle {handle:08x}: sent {count}, model {frees_expected[handle]}")
 
@@ -97,9 +111,12 @@
     be freed more often than the model frees it. From the start
     of a map or MAP_READY write to its completion a redirect that it affects
     may leave with the state before or after it, and the model keeps the one
-    seen. An access abandoned by presetn may still land in the core, so its
-    window stays open until the next access, and a read that shows its data
-    applies it."""
+    seen. From a HEAD_WRITE to the STATUS read that shows the flush over, the
+    verdicts of the flushed queue may meet the old head or the new, the old
+    ones first, and the buffer returns seen settle where the head load fell.
+    An access abandoned by presetn may still land in the core, so its window
+    stays open until the next access, and a read that shows its data applies
+    it."""
     model = None
     segment = Segment()
     handles = {}
@@ -140,7 +157,7 @@
         # Words that leave in the first cycles of a core reset belong to the
         # segment before it, so that segment is compared when the sweep ends
         if tag == "RESET":
-            segment.departures = model.take_departures()
+            segment.take(model)
             model.core_reset()
             undone = writing
             held = False
@@ -202,7 +219,7 @@
     if model is None:
         problems.append("no TRACE WINDOW line: the run was not traced")
     else:
-        segment.departures = model.take_departures()
+        segment.take(model)
         segment.compare(handles, True, problems)
     return counts, problems
 
--- a/tests/test_verdict_engine_model.py
+++ b/tests/test_verdict_engine_model.py
@@ -2,6 +2,7 @@
 # test_verdict_engine_model.py  Directed cases for the reference model
 # ----------------------------------------------------------------------------
 import sys
+from collections import Counter
 from dataclasses import replace
 from pathlib import Path
 
@@ -596,6 +597,130 @@
     assert kinds == [vem.FLUSH, vem.RETURN, vem.RELEASE]
 
 
+def enabled_during_flush(new_head=200):
+    model = flushing_model(new_head)
+    model.apb_write(vem.ADDR_QUEUE_ENABLE, 0xFFFF_FFFF)
+    return model
+
+
+def copy_model(model):
+    duplicate = VerdictEngineModel(model.window_depth)
+    duplicate.departures = list(model.departures)
+    duplicate.loads = list(model.loads)
+    return duplicate
+
+
+def settled_returns(model, freed, complete=True):
+    """Handles returned at the load point that the frees fit, and whether
+    every load found one."""
+    departures, unfit = vem.settle_loads(model.take_departures(), model.take_loads(),
+                                         Counter(freed), complete)
+    return [d.handle for d in departures if d.kind == vem.RETURN], unfit == []
+
+
+def test_late_verdict_before_or_in_the_load_cycle_is_returned():
+    """Empty slots of the old window, the missing head among them, met
+    against the old head while the queue is enabled again."""
+    model = enabled_during_flush()
+    late = [verdict(FLUSHED, tag, handle=0x50 + tag) for tag in (0, 40, 0)]
+    assert [model.verdict(v) for v in late] == [vem.DISABLED] * 3
+    assert discards(model) == 3
+    model.finish_flush()
+
+    handles = [v.handle for v in late]
+    assert settled_returns(model, handles) == (handles, True)
+
+
+def test_late_verdict_after_the_head_load_is_a_duplicate():
+    model = enabled_during_flush()
+    model.finish_flush()
+    late = verdict(FLUSHED, 0, handle=0x50)
+    assert model.verdict(late) == vem.DUPLICATE
+    assert model.verdict(verdict(FLUSHED, 200)) == vem.ACCEPTED
+    assert discards(model) == 1
+
+    departures = model.take_departures()
+    assert [d.handle for d in departures].count(late.handle) == 0
+    assert [(d.tag, d.kind) for d in departures][-1] == (200, vem.RELEASE)
+    assert model.take_loads()[0].after == []
+
+
+@pytest.mark.parametrize("point", [0, 1, 2, 3])
+def test_late_verdicts_meet_the_old_head_first(point):
+    """The head load falls before the late verdict at place point, and those
+    after it are duplicates behind the new head, never stored."""
+    model = enabled_during_flush()
+    late = [verdict(FLUSHED, tag, handle=0x50 + tag) for tag in (0, 40, 63)]
+    for v in late:
+        model.verdict(v)
+    model.finish_flush()
+    assert model.apb_read(vem.ADDR_HEAD + 4 * FLUSHED) == (200, False)
+
+    handles = [v.handle for v in late[:point]]
+    assert settled_returns(model, handles) == (handles, True)
+
+
+def test_late_verdicts_switch_heads_once():
+    model = enabled_during_flush()
+    late = [verdict(FLUSHED, tag, handle=0x50 + tag) for tag in (0, 40)]
+    for v in late:
+        model.verdict(v)
+    assert settled_returns(model, [late[1].handle])[1] is False
+
+
+def test_returns_cut_short_by_a_core_reset():
+    """A core reset can lose the first return, so the frees need only be
+    part of the returns at some point."""
+    late = [verdict(FLUSHED, tag, handle=0x50 + tag) for tag in (0, 40)]
+    for complete in (True, False):
+        model = enabled_during_flush()
+        for v in late:
+            model.verdict(v)
+        assert settled_returns(model, [late[1].handle], complete)[1] is not complete
+
+
+def test_copy_meets_either_head_as_a_duplicate():
+    model = enabled_during_flush()
+    assert model.verdict(verdict(FLUSHED, 2)) == vem.DUPLICATE
+    model.finish_flush()
+    assert model.take_loads()[0].after == []
+    assert not any(d.kind == vem.RETURN for d in model.take_departures())
+
+
+def test_released_tag_in_the_new_window_returns_after_the_load():
+    """The new head 2 lies in the old window and the queue stays disabled. A
+    copy of the released tag 3 is a duplicate against the old head and a
+    disabled verdict against the new one."""
+    model = flushing_model(2)
+    copy = verdict(FLUSHED, 3)
+    assert model.verdict(copy) == vem.DUPLICATE
+    model.finish_flush()
+    (load,) = model.loads
+    assert [d.handle for d in load.after] == [copy.handle]
+
+    # The flush frees the record's buffer, and the copy returns it again
+    assert settled_returns(copy_model(model), [copy.handle] * 2) == ([copy.handle], True)
+    assert settled_returns(model, [copy.handle]) == ([], True)
+
+
+def test_verdict_the_new_head_accepts_pins_the_load():
+    """Tag 205 lies in the new window of an enabled queue. The model keeps no
+    record for it, so it takes it and the late tag 0 before it as met against
+    the old head."""
+    model = enabled_during_flush()
+    late = verdict(FLUSHED, 0, handle=0x50)
+    new = verdict(FLUSHED, 205, handle=0x51)
+    assert model.verdict(late) == vem.DISABLED
+    assert model.verdict(new) == vem.DISABLED
+    assert model.verdict(verdict(FLUSHED, 40, handle=0x52)) == vem.DISABLED
+    model.finish_flush()
+    (load,) = model.loads
+    assert load.floor == 1 and len(load.after) == 2
+
+    for freed, fits in (([0x50, 0x51, 0x52], True), ([0x50, 0x51], True), ([0x51], False)):
+        assert settled_returns(copy_model(model), freed)[1] is fits, freed
+
+
 # ----------------------------------------------------------------------------
 # Registers
 # ----------------------------------------------------------------------------
--- a/tests/test_check_trace.py
+++ b/tests/test_check_trace.py
@@ -354,6 +354,75 @@
 
 
 # ----------------------------------------------------------------------------
+# Late verdicts around a head load
+# ----------------------------------------------------------------------------
+FLUSH_LOAD_CASE = HERE / "cases" / "trace_bad_flush_load.log"
+STORED_LATE     = "TRACE OUT 1 000000400405004005000000"
+GENUINE         = "TRACE OUT 1 000000400405008405000020"
+RETURN_31       = "TRACE OUT 0 00000000000000000500001f"
+RETURN_0        = "TRACE OUT 0 000000000000000005000000"
+LATE_0          = "TRACE IN 0 000000800a00000000400005"
+FLUSH_OVER      = "TRACE APB R 0008 00000001 0 0"
+
+
+def flush_load_lines(returned=(True, True)):
+    """The bad case with the genuine tag 32 sent, and the buffers of the late
+    tags 31 and 0 returned as asked, so that the load fell after the last one
+    returned."""
+    lines = swap(FLUSH_LOAD_CASE.read_text().splitlines(), STORED_LATE, GENUINE)
+    lines.insert(lines.index(RETURN_31) + 1, RETURN_0)
+    for line, kept in zip((RETURN_31, RETURN_0), returned):
+        if not kept:
+            lines.remove(line)
+    return lines
+
+
+@pytest.mark.parametrize("returned", [(True, True), (True, False), (False, False)])
+def test_late_verdicts_meet_the_old_head_then_the_new(returned):
+    counts, problems = check_trace.check(flush_load_lines(returned))
+    assert problems == [], returned
+    assert counts["in"] == 7
+
+
+def test_late_verdicts_switch_heads_once():
+    counts, problems = check_trace.check(flush_load_lines((False, True)))
+    assert problems[0] == ("free queue 5: a verdict met the old head after an earlier one met "
+                           "the new head 0020")
+
+
+def test_late_verdict_after_the_flush_is_over_meets_the_new_head():
+    lines = flush_load_lines((True, False))
+    lines.remove(LATE_0)
+    lines.insert(lines.index(FLUSH_OVER) + 1, LATE_0)
+    counts, problems = check_trace.check(lines)
+    assert problems == []
+
+    lines.insert(lines.index(LATE_0) + 1, RETURN_0)
+    counts, problems = check_trace.check(lines)
+    assert "free handle 05000000: sent 1, model 0" in problems
+
+
+def test_late_verdict_before_the_head_write_meets_the_old_head():
+    lines = flush_load_lines((True, True))
+    lines.remove(LATE_0)
+    lines.insert(lines.index("TRACE APB S 0014 00050020"), LATE_0)
+    counts, problems = check_trace.check(lines)
+    assert problems == []
+
+    lines.remove(RETURN_0)
+    counts, problems = check_trace.check(lines)
+    assert problems == ["free queue 5: returns differ (0 extra, 1 missing)"]
+
+
+def test_bad_flush_load_trace_fails():
+    result = subprocess.run([sys.executable, str(HERE / "check_trace.py"), str(FLUSH_LOAD_CASE)],
+                            capture_output=True, text=True, check=False)
+    assert result.returncode == 1
+    assert "host queue 5: 2 words, model 2, first difference at 0" in result.stdout
+    assert "0 passed, 1 failed" in result.stdout
+
+
+# ----------------------------------------------------------------------------
 # Core reset
 # ----------------------------------------------------------------------------
 def reset_lines(to_host):
--- /dev/null
+++ b/tests/cases/trace_bad_flush_load.log
@@ -0,0 +1,33 @@
+Hand-written trace in the testbench's format. Queue 5 has lost its head tag 0
+and holds tags 1 to 3 when it is disabled and flushed to head 32 at a window
+depth of 32, and the next access enables it again while the flush runs. Late
+verdicts for the empty slots 31 and 0 arrive around the head load, and tag
+31's buffer is returned. Tag 0 is made to be stored against the old head, as
+release 1.6 stored a verdict granted in the cycle of the head load, so it
+leaves on host receive as tag 32 with its own buffer and length, and the
+genuine tag 32 is lost. The discard count is that of the block and the model
+alike, and check_trace.py must fail on the record.
+TRACE WINDOW 32
+TRACE IN 0 000000ca0a00000200400025
+TRACE IN 1 000000cc0a00000400400045
+TRACE IN 2 000000ce0a00000600400065
+TRACE APB S 0010 ffffffdf
+TRACE APB W 0010 ffffffdf 0 0
+TRACE APB S 0014 00050020
+TRACE APB W 0014 00050020 0 0
+TRACE APB S 0010 ffffffff
+TRACE OUT 0 000000000000000005000001
+TRACE APB W 0010 ffffffff 0 0
+TRACE OUT 0 000000000000000005000002
+TRACE OUT 0 000000000000000005000003
+TRACE IN 3 000000800a00003e004003e5
+TRACE APB R 0008 00000003 0 0
+TRACE IN 0 000000800a00000000400005
+TRACE OUT 0 00000000000000000500001f
+TRACE APB R 0008 00000001 0 0
+TRACE IN 1 000001080a00004000400405
+TRACE IN 2 0000010a0a00004200400425
+TRACE OUT 1 000000400405004005000000
+TRACE OUT 1 000000400425008505000021
+TRACE APB R 0114 00000022 0 1
+TRACE APB R 0214 00000002 0 1

# ----------------------------------------------------------------------------
# 1_6_model.patch  Release 1.6: model for a copy of a flushed record
# ----------------------------------------------------------------------------

A copy of a record that a flush has released is a duplicate until the flush
loads the new head, and its buffer is kept. The model holds the tags that the
running flush released and drops them at finish_flush, as the head load
clears the queue's row in the block. From then on the window rule against the
new head alone applies. The trace check also fails a buffer that is freed
more often than in the model, and a hand-written bad trace frees a copy's
buffer a second time during a flush.

--- a/model/verdict_engine_model.py
+++ b/model/verdict_engine_model.py
@@ -8,10 +8,17 @@
 head record is present, so its head runs ahead of the block's by the length
 of the pipeline. The two agree on every verdict whose tag is in the window
 whatever the pipeline holds, which is how the testbench drives traffic, and
-on every verdict sent to a stalled queue. A flush releases its records
-within the ``HEAD_WRITE`` that starts it, and ends (the head loaded,
-``FLUSH_BUSY`` low, the queue no longer held disabled) when the caller says
-so through ``finish_flush``.
+on every verdict sent to a stalled queue.
+
+A flush releases its records within the ``HEAD_WRITE`` that starts it, and
+ends (the head loaded, ``FLUSH_BUSY`` low, the queue no longer held disabled)
+when the caller says so through ``finish_flush``. Until then the old head
+stands, and a copy of a released record is a duplicate whose buffer is kept,
+because the block leaves the slot bits of the released records set. A verdict
+for a slot that was empty, or beyond the window, is discarded as disabled and
+its buffer is returned. The head load empties the queue's row. From
+``finish_flush`` on, a released tag is classified against the new head alone,
+as a duplicate behind it or as a new verdict in its window.
 
 A write to a map entry or to ``MAP_READY`` reaches the block at some edge
 between the start of its access and its acknowledge. The caller marks the
@@ -208,12 +215,18 @@
         flushed = self.flushing is not None and self.flushing[0] == queue
         return self.enabled(queue) and not flushed
 
+    def _valid_tags(self, queue):
+        """Tags of the queue whose slot bits are set."""
+        if self.flushing is not None and self.flushing[0] == queue:
+            return self.flushing[2]
+        return self.records[queue]
+
     def classify(self, verdict):
         queue = verdict.queue
         distance = (verdict.tag - self.heads[queue]) % TAG_SPAN
         if distance >= BEHIND:
             return DUPLICATE
-        if distance < self.window_depth and verdict.tag in self.records[queue]:
+        if distance < self.window_depth and verdict.tag in self._valid_tags(queue):
             return DUPLICATE
         if not self.accepting(queue):
             return DISABLED
@@ -369,16 +382,19 @@
     # ------------------------------------------------------------------------
     def _flush(self, queue, new_head):
         records = self.records[queue]
+        released = set()
         for step in range(self.window_depth):
             tag = (self.heads[queue] + step) % TAG_SPAN
             if tag in records:
                 self._dispatch(records.pop(tag), FLUSH)
+                released.add(tag)
         records.clear()
-        self.flushing = (queue, new_head)
+        self.flushing = (queue, new_head, frozenset(released))
 
     def finish_flush(self):
+        """The flush loads the new head and clears the queue's row."""
         if self.flushing is not None:
-            queue, new_head = self.flushing
+            queue, new_head, _ = self.flushing
             self.heads[queue] = new_head
             self.flushing = None
 
--- a/tests/check_trace.py
+++ b/tests/check_trace.py
@@ -80,11 +80,21 @@
                 problems.append(f"free queue {queue}: returns differ "
                                 f"({sum(extra.values())} extra, {sum(short.values())} missing)")
 
+        # Buffers freed more often than the model frees them
+        frees_expected = Counter(departure.handle for departure in self.departures
+                                 if departure.output == vem.FREE)
+        frees_observed = Counter(word & 0xFFFF_FFFF for output, word in self.observed
+                                 if output == vem.FREE and word & 0xFFFF_FFFF in handles)
+        for handle, count in sorted(frees_observed.items()):
+            if count > frees_expected[handle]:
+                problems.append(f"free handle {handle:08x}: sent {count}, model {frees_expected[handle]}")
+
 
 def check(lines):
     """Verdicts go through the model in the order the bench saw them. What left
     the block is compared for each output and queue, since the order across
-    queues is free, and buffer returns as a set for each queue. From the start
+    queues is free, and buffer returns as a set for each queue. No buffer may
+    be freed more often than the model frees it. From the start
     of a map or MAP_READY write to its completion a redirect that it affects
     may leave with the state before or after it, and the model keeps the one
     seen. An access abandoned by presetn may still land in the core, so its
--- a/tests/test_verdict_engine_model.py
+++ b/tests/test_verdict_engine_model.py
@@ -512,6 +512,90 @@
     assert [d.tag for d in model.take_departures()] == list(range(120, 190))
 
 
+FLUSHED = 11
+
+
+def flushing_model(new_head):
+    """Queue 11 holds tags 1 to 3 behind its lost head 0 and is flushed to
+    new_head, with the flush still running."""
+    model = VerdictEngineModel()
+    for tag in (1, 2, 3):
+        model.verdict(verdict(FLUSHED, tag))
+    model.apb_write(vem.ADDR_QUEUE_ENABLE, ~(1 << FLUSHED) & 0xFFFF_FFFF)
+    assert model.apb_write(vem.ADDR_HEAD_WRITE, FLUSHED << 16 | new_head) is False
+    return model
+
+
+def discards(model):
+    return model.apb_read(vem.ADDR_DISCARDS + 4 * FLUSHED)[0]
+
+
+def test_copy_of_flushed_record_is_a_duplicate():
+    model = flushing_model(200)
+    copy = verdict(FLUSHED, 2)
+    assert model.verdict(copy) == vem.DUPLICATE
+    assert discards(model) == 1
+    model.finish_flush()
+
+    departures = model.take_departures()
+    assert [(d.tag, d.kind) for d in departures] == [(1, vem.FLUSH), (2, vem.FLUSH), (3, vem.FLUSH)]
+    assert [d.handle for d in departures].count(copy.handle) == 1
+
+
+def test_missing_head_during_flush_is_returned():
+    """The head's slot was empty when the flush passed, and tag 1 next to it
+    was released."""
+    model = flushing_model(200)
+    head = verdict(FLUSHED, 0)
+    assert model.verdict(head) == vem.DISABLED
+    assert model.verdict(verdict(FLUSHED, 1)) == vem.DUPLICATE
+    assert discards(model) == 2
+    model.finish_flush()
+
+    departures = model.take_departures()
+    returned = [d for d in departures if d.kind == vem.RETURN]
+    assert [(d.output, d.word) for d in returned] == [(vem.FREE, head.handle)]
+    assert [d.handle for d in departures].count(head.handle) == 1
+
+
+def test_copy_stays_a_duplicate_across_the_flush():
+    model = VerdictEngineModel()
+    for tag in (1, 2, 3):
+        model.verdict(verdict(FLUSHED, tag))
+    copy = verdict(FLUSHED, 3)
+    assert model.verdict(copy) == vem.DUPLICATE
+
+    model.apb_write(vem.ADDR_QUEUE_ENABLE, ~(1 << FLUSHED) & 0xFFFF_FFFF)
+    assert model.apb_write(vem.ADDR_HEAD_WRITE, FLUSHED << 16 | 200) is False
+    assert model.verdict(copy) == vem.DUPLICATE
+    model.finish_flush()
+    model.apb_write(vem.ADDR_QUEUE_ENABLE, 0xFFFF_FFFF)
+    assert model.verdict(copy) == vem.DUPLICATE
+    assert discards(model) == 3
+
+    departures = model.take_departures()
+    assert [d.handle for d in departures].count(copy.handle) == 1
+    assert not any(d.kind == vem.RETURN for d in departures)
+
+
+def test_released_tag_in_the_new_window_is_taken_again():
+    """The new head 2 lies in the old window. A copy of the released tag 3 is
+    a duplicate until the head load, and a new verdict after it."""
+    model = flushing_model(2)
+    copy = verdict(FLUSHED, 3)
+    assert model.verdict(copy) == vem.DUPLICATE
+    model.finish_flush()
+
+    assert model.verdict(verdict(FLUSHED, 1)) == vem.DUPLICATE
+    assert model.verdict(copy) == vem.DISABLED
+    model.apb_write(vem.ADDR_QUEUE_ENABLE, 0xFFFF_FFFF)
+    assert model.verdict(copy) == vem.ACCEPTED
+    model.verdict(verdict(FLUSHED, 2))
+
+    kinds = [d.kind for d in model.take_departures() if d.handle == copy.handle]
+    assert kinds == [vem.FLUSH, vem.RETURN, vem.RELEASE]
+
+
 # ----------------------------------------------------------------------------
 # Registers
 # ----------------------------------------------------------------------------
--- a/tests/test_check_trace.py
+++ b/tests/test_check_trace.py
@@ -326,6 +326,34 @@
 
 
 # ----------------------------------------------------------------------------
+# Copy of a flushed record
+# ----------------------------------------------------------------------------
+FLUSH_COPY_CASE = HERE / "cases" / "trace_bad_flush_copy.log"
+
+
+def flush_copy_lines():
+    """The bad case with the copy's buffer kept, as the block should."""
+    lines = FLUSH_COPY_CASE.read_text().splitlines()
+    second_free = lines.index("TRACE IN 3 000000c80c00000000400006") + 1
+    assert lines[second_free] == "TRACE OUT 0 000000000000000006000001"
+    return lines[:second_free] + lines[second_free + 1:]
+
+
+def test_copy_of_flushed_record_keeps_its_buffer():
+    counts, problems = check_trace.check(flush_copy_lines())
+    assert problems == []
+    assert counts["in"] == 4 and counts["out"] == 3
+
+
+def test_bad_flush_copy_trace_fails():
+    result = subprocess.run([sys.executable, str(HERE / "check_trace.py"), str(FLUSH_COPY_CASE)],
+                            capture_output=True, text=True, check=False)
+    assert result.returncode == 1
+    assert "free handle 06000001: sent 2, model 1" in result.stdout
+    assert "0 passed, 1 failed" in result.stdout
+
+
+# ----------------------------------------------------------------------------
 # Core reset
 # ----------------------------------------------------------------------------
 def reset_lines(to_host):
--- /dev/null
+++ b/tests/cases/trace_bad_flush_copy.log
@@ -0,0 +1,21 @@
+Hand-written trace in the testbench's format. Queue 6 has lost its head tag 0
+and holds tags 1 and 2 when it is disabled and flushed to head 100. During
+the flush a copy of tag 1 arrives after tag 1 was released, and then the
+missing tag 0. The block returns tag 0's buffer, as it should, but is made to
+free tag 1's buffer a second time, so check_trace.py must fail on it.
+TRACE WINDOW 64
+TRACE IN 0 000000ca0c00000200400026
+TRACE IN 1 000000cc0c00000400600046
+TRACE APB S 0010 ffffffbf
+TRACE APB W 0010 ffffffbf 0 0
+TRACE APB S 0014 00060064
+TRACE APB W 0014 00060064 0 0
+TRACE OUT 0 000000000000000006000001
+TRACE IN 2 000000ca0c00000200400026
+TRACE IN 3 000000c80c00000000400006
+TRACE OUT 0 000000000000000006000001
+TRACE OUT 0 000000000000000006000000
+TRACE OUT 0 000000000000000006000002
+TRACE APB R 0008 00000001 0 0
+TRACE APB R 0118 00000064 0 1
+TRACE APB R 0218 00000002 0 1

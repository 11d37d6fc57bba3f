# ----------------------------------------------------------------------------
# 1_7_bench.patch  Release 1.7: bench for late verdicts at the head load
# ----------------------------------------------------------------------------
# One test is added, flush_load, which runs in the flush run. Each of its
# flushes stores a window behind a lost head, disables the queue, writes a
# new head WINDOW_DEPTH or WINDOW_DEPTH + 11 past the old one and enables
# the queue again in the next access. One late verdict for an empty slot of
# the old window, the lost head or one of the last three slots, is offered a
# swept number of cycles after a flushed record left. Up to the head load it
# must be returned once, and after it it is a duplicate and must not leave.
# Across the sweep the outcome must change once, with two offsets on each
# side, and every tag of the new window must then leave with its own handle.
# The scoreboard also fails a descriptor whose queue or tag differ from those
# its handle was sent with, and a verdict sent with a kept handle now expects
# that handle on its output.
# In flush_copies, buffer free is held for the STATUS read after the copies
# and the FLUSH_BUSY length is measured with pclk scaled to the window depth,
# so that the test also holds at a depth of 32.

--- a/tb/verdict_engine_tb.sv
+++ b/tb/verdict_engine_tb.sv
@@ -33,6 +33,7 @@
   localparam int FATE_RELEASE   = 0;
   localparam int FATE_RETURN    = 1;
   localparam int FATE_DUPLICATE = 2;
+  localparam int FATE_EITHER    = 3;
 
   // Kind of departure
   localparam int KIND_RELEASE  = 0;
@@ -241,6 +242,8 @@
   // Scoreboard
   expectation_t expected [int unsigned];
   bit           forbidden [int unsigned];
+  logic [95:0]  sent_word [int unsigned];
+  int           either_output [int unsigned];
   longint       accept_cycle [int unsigned];
   bit           group_done [int];
   bit           group_seen [int];
@@ -451,7 +454,7 @@
     action(item.word, map_entry(item.word), map_ready_bit(item.word, ready_bits), item.output_index,
            item.expect_word, statistics_class);
     item.stat_index = queue * 4 + statistics_class;
-    if (fate == FATE_RETURN) begin
+    if (fate == FATE_RETURN || fate == FATE_EITHER) begin
       item.output_index = FREE;
       item.expect_word  = {64'h0, item.word[64:33]};
     end
@@ -499,6 +502,7 @@
       forbidden[handle] = 1;
       return;
     end
+    sent_word[handle] = item.word;
 
     if (item.fate == FATE_DUPLICATE) begin
       forbidden[handle] = 1;
@@ -517,7 +521,7 @@
     entry.word             = item.expect_word;
     entry.queue            = item.queue;
     entry.order            = item.order;
-    entry.kind             = item.fate == FATE_RETURN ? KIND_RETURN : KIND_RELEASE;
+    entry.kind             = item.fate == FATE_RELEASE ? KIND_RELEASE : KIND_RETURN;
     entry.group            = item.group;
     entry.stat_index       = item.stat_index;
     entry.length           = item.length;
@@ -528,7 +532,11 @@
     entry.other_stat_index = 0;
     expected[handle]       = entry;
 
-    if (item.fate == FATE_RETURN) begin
+    // A verdict that may be returned or a duplicate waits as a return until
+    // its test settles it
+    if (item.fate == FATE_RETURN || item.fate == FATE_EITHER) begin
+      if (item.fate == FATE_EITHER)
+        either_output[handle] = -1;
       shadow_discards[item.queue]++;
       live++;
       return;
@@ -675,6 +683,13 @@
     if (trace)
       $display("TRACE OUT %0d %024h", output_index, data);
 
+    // Queue and tag of a descriptor are those its buffer was sent with
+    if (output_index != FREE && sent_word.exists(handle) &&
+        (data[52:48] != sent_word[handle][4:0] || data[68:53] != sent_word[handle][20:5]))
+      fail($sformatf("output %0d: handle %08h left as queue %0d tag %0d, but was sent as queue %0d tag %0d",
+                     output_index, handle, data[52:48], data[68:53], sent_word[handle][4:0],
+                     sent_word[handle][20:5]));
+
     if (!expected.exists(handle)) begin
       if (forbidden.exists(handle) && rst_n === 1'b0 && cycle < reset_fall_cycle + RESET_GRACE)
         return;
@@ -686,6 +701,8 @@
     end
 
     entry = expected[handle];
+    if (either_output.exists(handle))
+      either_output[handle] = output_index;
     if (entry.group != 0 && group_done.exists(entry.group)) begin
       fail($sformatf("output %0d: handle %08h left, but its duplicate already did", output_index, handle));
       return;
@@ -908,8 +925,10 @@
             item = make_item(request.queue, request.order, request.code, request.map_select, request.key,
                              request.length, request.fate);
             item.group = request.group;
-            if (request.handle != 0)
-              item.word[64:33] = request.handle;
+            if (request.handle != 0) begin
+              item.word[64:33]       = request.handle;
+              item.expect_word[31:0] = request.handle;
+            end
             held[port].push_back(item);
           end else if (generate_item(item)) begin
             held[port].push_back(item);
@@ -3837,6 +3856,7 @@
     longint      head;
     int          full_length;
     int          empty_length;
+    real         measure_pclk_ns;
     logic [31:0] status;
     bit          error;
     setup_maps();
@@ -3849,11 +3869,16 @@
     head_write(queue, head + 128);
     send(3, copy_of(head + window_depth - 1, FATE_DUPLICATE));
 
-    // Copies of flushed records and the lost head, while the flush runs
+    // Copies of flushed records and the lost head, while the flush runs.
+    // Buffer free is then held for the STATUS read, because at a depth of 32
+    // the flush would otherwise end before the read reaches the core.
     copies_in_flush(queue, head, 8, 1);
+    ready_mode[FREE] = READY_LOW;
     apb_read(ADDR_STATUS, status, error);
     if (error || status[1:0] != 2'b11)
       fail($sformatf("STATUS %08h after the copies were taken, expected FLUSH_BUSY", status));
+    #(period_ns * 0.25);
+    ready_mode[FREE] = READY_HIGH;
     wait_flush_done();
     read_expect(ADDR_HEAD + 16'(queue * 4), (head + 128) & 16'hFFFF);
 
@@ -3876,9 +3901,19 @@
     check_counters(queue);
 
     // FLUSH_BUSY length, counted between the starts of the HEAD_WRITE and
-    // STATUS accesses, for a full window and an empty one
+    // STATUS accesses, for a full window and an empty one. pclk is scaled
+    // with the window depth, 10 clk periods at 64, because below that a
+    // STATUS read cannot start before the flag falls. Back-pressure cannot
+    // stand in, since the empty slots of a flush wait for no output credit.
+    measure_pclk_ns = 2.0 * PCLK_HALF_NS * window_depth / 64.0;
+    if (measure_pclk_ns < LEAST_PCLK_RATIO * period_ns)
+      measure_pclk_ns = LEAST_PCLK_RATIO * period_ns;
+    if (measure_pclk_ns < 2.0 * pclk_half_ns)
+      set_pclk_period(measure_pclk_ns);
     measure_flush_busy(queue, 1, full_length);
     measure_flush_busy(queue, 0, empty_length);
+    if (pclk_half_ns != PCLK_HALF_NS)
+      set_pclk_period(2.0 * PCLK_HALF_NS);
     note($sformatf("FLUSH_BUSY set for STATUS reads started up to %0d cycles after the HEAD_WRITE access, %0d records flushed",
                    full_length, window_depth - 1));
     note($sformatf("FLUSH_BUSY set for STATUS reads started up to %0d cycles after the HEAD_WRITE access, none flushed",
@@ -3893,15 +3928,165 @@
   endtask
 
   // ==========================================================================
+  // Test: late verdicts around the head load of a flush
+  // ==========================================================================
+  localparam int LATE_EMPTY_TAIL  = 3;
+  localparam int LATE_REFERENCE   = 8;
+  localparam int LATE_SETTLE      = 48;
+
+  // A late verdict still in the block this long after it was taken was not
+  // returned, so it is a duplicate from then on and must never leave
+  task automatic settle_late(int unsigned handle, output bit returned);
+    while (!accept_cycle.exists(handle) || cycle < accept_cycle[handle] + LATE_SETTLE)
+      @(posedge clk);
+    returned = either_output.exists(handle) && either_output[handle] == FREE;
+    if (!expected.exists(handle))
+      return;
+    expected.delete(handle);
+    forbidden[handle] = 1;
+    live--;
+  endtask
+
+  // One flush with the queue enabled again in the next access, and one late
+  // verdict for an empty slot of the old window offered offset cycles after
+  // a flushed record left. Tags head+1 to head+W-4 are stored, so the head
+  // and the last three slots are empty.
+  task automatic late_verdict_step(int queue, int late_index, int offset, int distance, output bit returned);
+    longint      head;
+    longint      new_head;
+    longint      late_tag;
+    longint      reference_tag;
+    longint      reference;
+    int          stored;
+    int unsigned early_handle;
+    int unsigned late_handle;
+    spec_t       request;
+    logic [31:0] status;
+    bit          error;
+    head          = observed_head[queue];
+    new_head      = head + distance;
+    late_tag      = head + late_index;
+    stored        = window_depth - 1 - LATE_EMPTY_TAIL;
+    reference_tag = head + stored - LATE_REFERENCE;
+    returned      = 0;
+
+    // Window stored behind the lost head
+    for (int i = 1; i <= stored; i++) begin
+      departure_cycle.delete(latency_key(queue, head + i));
+      send(i % PORTS, verdict(queue, head + i, i % 3 == 0 ? TX : PASS, 0, 0, 200 + i, FATE_RELEASE));
+    end
+    while (!ports_idle())
+      @(posedge clk);
+    repeat (20) @(posedge clk);
+    set_enables(~(32'd1 << queue));
+
+    // A first verdict for the late tag, returned while the queue is disabled
+    request        = verdict(queue, late_tag, PASS, 0, 0, 70, FATE_RETURN);
+    early_handle   = next_handle++;
+    request.handle = early_handle;
+    send(0, request);
+    while (!ports_idle() || expected.exists(early_handle))
+      @(posedge clk);
+
+    // Buffer free is held until the queue is enabled again, so that the
+    // enable lands while the flush runs at either window depth
+    ready_mode[FREE] = READY_LOW;
+    head_write(queue, new_head);
+    set_enables('1);
+    apb_read(ADDR_STATUS, status, error);
+    if (error || status[1:0] != 2'b11)
+      fail($sformatf("bench: STATUS %08h after the queue was enabled again, expected FLUSH_BUSY", status));
+    #(period_ns * 0.25);
+    ready_mode[FREE] = READY_HIGH;
+
+    // Late verdict at the swept offset
+    flushed_departure(queue, reference_tag, reference);
+    if (reference < 0)
+      return;
+    if (reference + offset <= cycle + 1)
+      fail($sformatf("bench: late verdict for offset %0d cannot be offered in time", offset));
+    request        = verdict(queue, late_tag, PASS, 0, 0, 80 + late_index, FATE_EITHER);
+    late_handle    = next_handle++;
+    request.handle = late_handle;
+    send(1, request, reference + offset);
+    wait_flush_done();
+    settle_late(late_handle, returned);
+    note($sformatf("flush_load: queue %0d tag %0d offered %0d cycles after tag %0d left, head %0d, %s",
+                   queue, late_tag & 16'hFFFF, offset, reference_tag & 16'hFFFF, new_head & 16'hFFFF,
+                   returned ? "returned" : "not returned"));
+
+    // A copy behind the new head, with the buffer already returned
+    request        = verdict(queue, late_tag, PASS, 0, 0, 70, FATE_DUPLICATE);
+    request.handle = early_handle;
+    send(2, request);
+
+    // Every tag of the new window, the one in the late verdict's slot among them
+    restart_queue(queue, new_head);
+    for (int i = 0; i < window_depth; i++)
+      send(i % PORTS, verdict(queue, new_head + i, PASS, 0, 0, 400 + i, FATE_RELEASE));
+    wait_quiet();
+    read_expect(ADDR_DISCARDS + 16'(queue * 4), shadow_discards[queue]);
+    read_expect(ADDR_HEAD + 16'(queue * 4), (new_head + window_depth) & 16'hFFFF);
+  endtask
+
+  // Offsets first to last, each with a new head W and W+11 past the old
+  // one. The outcome must change once, from returned to not returned, with
+  // at least two offsets on each side, so that the cycle before the head
+  // load, its own cycle and the cycle after were all covered.
+  task automatic late_verdict_sweep(int queue, int late_indices [], int first, int last);
+    bit returned;
+    int last_returned   = first - 1;
+    int first_duplicate = last + 1;
+    int step            = 0;
+    int errors_before   = errors;
+    int distance;
+    for (int offset = first; offset <= last; offset++) begin
+      for (int far = 0; far < 2; far++) begin
+        distance = far ? window_depth + 11 : window_depth;
+        late_verdict_step(queue, late_indices[step % late_indices.size()], offset, distance, returned);
+        step++;
+        if (returned && first_duplicate < offset)
+          fail($sformatf("flush_load: late verdict at offset %0d returned after one at offset %0d was not",
+                         offset, first_duplicate));
+        if (returned)
+          last_returned = offset;
+        else if (first_duplicate > offset)
+          first_duplicate = offset;
+        if (errors != errors_before) begin
+          note($sformatf("flush_load: sweep of queue %0d stopped at offset %0d", queue, offset));
+          return;
+        end
+      end
+    end
+    note($sformatf("flush_load: queue %0d, offsets %0d to %0d, last returned %0d, first not returned %0d",
+                   queue, first, last, last_returned, first_duplicate));
+    if (last_returned < first + 1 || first_duplicate > last - 1)
+      fail($sformatf("flush_load: last returned at offset %0d, first not returned at %0d, so offsets %0d to %0d miss the head load or a cycle beside it",
+                     last_returned, first_duplicate, first, last));
+    check_counters(queue);
+  endtask
+
+  // The missing head on queue 5, then the last three slots on queue 16. A
+  // failed sweep leaves records behind, so the second is then not run.
+  task automatic test_flush_load();
+    int errors_before = errors;
+    setup_maps();
+    late_verdict_sweep(5, '{0}, 8, 24);
+    if (errors == errors_before)
+      late_verdict_sweep(16, '{window_depth - 1, window_depth - 3, window_depth - 2}, 8, 24);
+    set_enables('1);
+  endtask
+
+  // ==========================================================================
   // Test selection
   // ==========================================================================
   // Each test runs in a process of its own, which keeps the simulator's
   // generated code for any one process small enough to compile quickly
-  localparam string TEST_NAMES [18] = '{"workload", "latency", "core_reset", "apb_reset",
+  localparam string TEST_NAMES [19] = '{"workload", "latency", "core_reset", "apb_reset",
                                          "backpressure", "window", "duplicates", "bank_conflict",
                                          "counters", "flush", "registers", "map_race",
                                          "ready_register", "ready_reset", "ready_misses", "ready_race",
-                                         "apb_abandon", "flush_copies"};
+                                         "apb_abandon", "flush_copies", "flush_load"};
 
   int test_selected = -1;
   bit test_done     = 0;
@@ -3924,6 +4109,7 @@
   initial begin wait (test_selected == 15); test_ready_race();    test_done = 1; end
   initial begin wait (test_selected == 16); test_apb_abandon();   test_done = 1; end
   initial begin wait (test_selected == 17); test_flush_copies();  test_done = 1; end
+  initial begin wait (test_selected == 18); test_flush_load();    test_done = 1; end
 
   // A run may name several tests, separated by commas. Each after the first
   // starts from a core reset with the bench's settings at their defaults.

# ----------------------------------------------------------------------------
# 1_6_bench.patch  Release 1.6: bench for the bridge and flush repairs
# ----------------------------------------------------------------------------
# Two tests are added. apb_abandon pulses presetn while a map, counter or
# head access waits for the core, at several pclk periods, and checks the
# access that starts just after the pulse. At the least pclk period it also
# holds every access to its length in pclk edges, with a longer bound for an
# access started just after the pulse. flush_copies sends copies of flushed
# records, with their own handles, before, during and after a flush, and
# times FLUSH_BUSY.

--- a/tb/verdict_engine_tb.sv
+++ b/tb/verdict_engine_tb.sv
@@ -107,7 +107,8 @@
     bit          directed;
   } item_t;
 
-  // A verdict as a test asks for it, before the port driver gives it a handle
+  // A verdict as a test asks for it, before the port driver gives it a
+  // handle. A nonzero handle is kept, for a copy of a verdict already sent.
   typedef struct {
     int          queue;
     longint      order;
@@ -118,6 +119,7 @@
     int          fate;
     int          group;
     longint      not_before;
+    int unsigned handle;
   } spec_t;
 
   // A record whose lookup races with a write of its map entry may leave with
@@ -149,6 +151,7 @@
   int unsigned seed          = 1;
   int          window_depth  = 64;
   int          errors        = 0;
+  real         pclk_half_ns  = PCLK_HALF_NS;
 
   // ==========================================================================
   // Clocks, resets and ports
@@ -337,6 +340,9 @@
   bit           apb_error;
   bit           apb_abandoned;
   longint       apb_start_cycle     = 0;
+  real          apb_start_time      = 0.0;
+  bit           apb_drop            = 0;
+  int           apb_edges           = 0;
 
   // ==========================================================================
   // Reporting
@@ -468,6 +474,7 @@
     request.fate       = fate;
     request.group      = 0;
     request.not_before = 0;
+    request.handle     = 0;
     return request;
   endfunction
 
@@ -901,6 +908,8 @@
             item = make_item(request.queue, request.order, request.code, request.map_select, request.key,
                              request.length, request.fate);
             item.group = request.group;
+            if (request.handle != 0)
+              item.word[64:33] = request.handle;
             held[port].push_back(item);
           end else if (generate_item(item)) begin
             held[port].push_back(item);
@@ -1138,6 +1147,8 @@
       apb_paddr   = apb_current.address;
       apb_pwdata  = apb_current.data;
       apb_start_cycle = cycle;
+      apb_start_time  = $realtime;
+      apb_drop        = 0;
       if (apb_current.write)
         start_map_write(apb_current.address, apb_current.data);
       if (trace && apb_current.write)
@@ -1147,10 +1158,12 @@
       apb_penable = 1'b1;
       apb_abandoned = 0;
       waits = 0;
+      // A test that drops the bus between pclk edges sets apb_drop
       forever begin
-        @(posedge pclk);
-        if (presetn !== 1'b1) begin
+        @(posedge pclk or posedge apb_drop);
+        if (presetn !== 1'b1 || apb_drop) begin
           apb_abandoned = 1;
+          apb_drop      = 0;
           break;
         end
         if (apb_pready === 1'b1)
@@ -1164,6 +1177,7 @@
       end
       apb_read_data = apb_prdata;
       apb_error     = apb_pslverr === 1'b1;
+      apb_edges     = waits + 1;
       if (apb_current.write)
         finish_map_write(apb_current.address, apb_current.data, !apb_abandoned && !apb_error);
       if (!apb_abandoned && $isunknown(apb_pslverr))
@@ -3360,14 +3374,534 @@
   endtask
 
   // ==========================================================================
+  // Test: accesses abandoned by presetn, and the access after
+  // ==========================================================================
+  // Kinds of access, timed in pclk edges from the first edge of the access
+  // phase to the edge with apb_pready high. An access after a pulse starts
+  // as presetn rises or one pclk edge later, and the pulse spans one edge or
+  // none.
+  localparam int EDGES_ORDINARY   = 0;
+  localparam int EDGES_ONE_RISE   = 1;
+  localparam int EDGES_ONE_LATER  = 2;
+  localparam int EDGES_NONE_RISE  = 3;
+  localparam int EDGES_NONE_LATER = 4;
+
+  // Accesses that wait for the core when presetn pulses
+  localparam int WAITING_MAP_READ     = 0;
+  localparam int WAITING_MAP_WRITE    = 1;
+  localparam int WAITING_COUNTER_READ = 2;
+  localparam int WAITING_HEAD_READ    = 3;
+  localparam int WAITING_DEVICE_WRITE = 4;
+  localparam int WAITING_KINDS        = 5;
+
+  localparam int ABANDON_KEY      = 8'h5A;
+  localparam int WAITING_KEY      = 8'h45;
+  localparam int FOLLOW_KEY       = 8'h44;
+  localparam int DEVICE_KEY       = 8'h5B;
+  localparam int COUNTER_QUEUE    = 6;
+  localparam int COUNTER_INDEX    = COUNTER_QUEUE * 4 + CLASS_PASS;
+  localparam int HEAD_QUEUE       = 9;
+  localparam int HEAD_VALUE       = 16'h0A5C;
+
+  // Longest access at the least pclk period, in pclk edges. The bound after
+  // a presetn pulse is the longest measured on release 1.6.
+  localparam real LEAST_PCLK_RATIO   = 4.0;
+  localparam int  EDGES_BOUND        = 8;
+  localparam int  EDGES_BOUND_PULSE  = 13;
+
+  int          longest_edges [5];
+  int          ratio_edges [5];
+  bit          edges_bounded;
+  int          waiting_hits;
+  int          pulses;
+  logic [31:0] abandon_value = 32'h4400_0000;
+
+  // Every access at the least pclk period is held to its bound
+  function automatic void record_edges(int kind, string where = "");
+    int bound;
+    if (apb_edges > ratio_edges[kind])
+      ratio_edges[kind] = apb_edges;
+    if (apb_edges > longest_edges[kind])
+      longest_edges[kind] = apb_edges;
+    bound = kind == EDGES_ORDINARY ? EDGES_BOUND : EDGES_BOUND_PULSE;
+    if (edges_bounded && apb_edges > bound)
+      fail($sformatf("APB %s of %04h took %0d pclk edges at the least pclk period, bound %0d%s",
+                     apb_current.write ? string'("write") : string'("read"), apb_current.address, apb_edges, bound,
+                     kind == EDGES_ORDINARY ? "" : {", ", where}));
+  endfunction
+
+  task automatic report_edges(string label, int edges [5], bit late_starts);
+    note($sformatf("%s: %0d pclk edges for an ordinary access", label, edges[EDGES_ORDINARY]));
+    note($sformatf("%s: %0d after a pulse over one edge, %0d after a pulse over none, started as presetn rose",
+                   label, edges[EDGES_ONE_RISE], edges[EDGES_NONE_RISE]));
+    if (late_starts)
+      note($sformatf("%s: %0d after a pulse over one edge, %0d after a pulse over none, started one edge later",
+                     label, edges[EDGES_ONE_LATER], edges[EDGES_NONE_LATER]));
+  endtask
+
+  // pclk changes its period at its next falling edge
+  task automatic set_pclk_period(real pclk_ns);
+    @(posedge pclk);
+    #(pclk_half_ns / 2.0);
+    pclk_half_ns = pclk_ns / 2.0;
+    @(posedge pclk);
+  endtask
+
+  // One high phase of pclk longer by extra_ns, which moves every later edge
+  task automatic stretch_pclk(real extra_ns);
+    @(posedge pclk);
+    #(pclk_half_ns / 2.0);
+    pclk_half_ns += extra_ns;
+    @(negedge pclk);
+    #(pclk_half_ns / 4.0);
+    pclk_half_ns -= extra_ns;
+  endtask
+
+  function automatic bit waiting_write(int waiting);
+    return waiting == WAITING_MAP_WRITE || waiting == WAITING_DEVICE_WRITE;
+  endfunction
+
+  function automatic logic [15:0] waiting_address(int waiting);
+    case (waiting)
+      WAITING_MAP_READ:     return ADDR_DEVICE_MAP + 16'(ABANDON_KEY * 4);
+      WAITING_MAP_WRITE:    return ADDR_CPU_MAP + 16'(WAITING_KEY * 4);
+      WAITING_COUNTER_READ: return ADDR_BYTES + 16'(COUNTER_INDEX * 8);
+      WAITING_HEAD_READ:    return ADDR_HEAD + 16'(HEAD_QUEUE * 4);
+      default:              return ADDR_DEVICE_MAP + 16'(DEVICE_KEY * 4);
+    endcase
+  endfunction
+
+  // What a read returns, or the entry that a write replaces
+  function automatic logic [31:0] waiting_value(int waiting);
+    case (waiting)
+      WAITING_MAP_READ:     return device_map[ABANDON_KEY];
+      WAITING_MAP_WRITE:    return cpu_map[WAITING_KEY];
+      WAITING_COUNTER_READ: return 32'(shadow_bytes[COUNTER_INDEX]);
+      WAITING_HEAD_READ:    return 32'(HEAD_VALUE);
+      default:              return device_map[DEVICE_KEY];
+    endcase
+  endfunction
+
+  // Each kind undisturbed, which gives the edges at which its pulses fall
+  task automatic ordinary_accesses(int kinds, output int lengths [WAITING_KINDS]);
+    for (int waiting = 0; waiting < kinds; waiting++) begin
+      lengths[waiting] = 0;
+      for (int i = 0; i < 3; i++) begin
+        if (waiting_write(waiting)) begin
+          abandon_value++;
+          write_expect(waiting_address(waiting), abandon_value);
+        end else begin
+          read_expect(waiting_address(waiting), waiting_value(waiting));
+        end
+        record_edges(EDGES_ORDINARY);
+        if (apb_edges > lengths[waiting])
+          lengths[waiting] = apb_edges;
+      end
+    end
+    read_expect(ADDR_MAP_READY, 32'(ready_bits));
+    record_edges(EDGES_ORDINARY);
+  endtask
+
+  // An access of the given kind waits for the core when presetn pulses, low
+  // across the given edge of its access phase, or for a short pulse between
+  // that edge and the next. The master drops the bus in the pulse and starts
+  // the next access as presetn rises or one pclk edge later. That access must
+  // get its own response.
+  task automatic abandon_step(int waiting, int pulse_edge, bit short_pulse, bit next_write, bit start_late);
+    real         pclk_ns;
+    string       where;
+    logic [15:0] address;
+    logic [31:0] data;
+    logic [31:0] old_entry;
+    logic [31:0] new_entry;
+    bit          error;
+    bit          abandoned;
+    logic [31:0] waiting_data;
+    bit          waiting_error;
+    bit          waiting_abandoned;
+    pclk_ns = 2.0 * pclk_half_ns;
+    address = waiting_address(waiting);
+    where   = $sformatf("pclk %0.1f clk periods, %s edge %0d of a waiting %s of %04h, %s started %s",
+                        pclk_ns / period_ns,
+                        short_pulse ? string'("presetn pulse after") : string'("presetn low over"), pulse_edge,
+                        waiting_write(waiting) ? string'("write") : string'("read"), address,
+                        next_write ? string'("write") : string'("read"),
+                        start_late ? string'("one pclk edge later") : string'("as presetn rose"));
+
+    // The bridge's last read data is the waiting register or the map entry,
+    // never the next response
+    if (waiting_write(waiting))
+      read_expect(ADDR_DEVICE_MAP + 16'(ABANDON_KEY * 4), device_map[ABANDON_KEY]);
+    else
+      read_expect(address, waiting_value(waiting));
+    record_edges(EDGES_ORDINARY);
+    old_entry = waiting_value(waiting);
+    abandon_value++;
+    new_entry = waiting_write(waiting) ? abandon_value : 32'h0;
+    pulses++;
+    fork
+      apb_access(waiting_write(waiting), address, new_entry, waiting_data, waiting_error, waiting_abandoned);
+    join_none
+    wait (apb_psel === 1'b1 && apb_penable === 1'b1);
+
+    // Pulse
+    if (short_pulse) begin
+      repeat (pulse_edge) @(posedge pclk);
+      #(0.3 * pclk_ns);
+      presetn     = 1'b0;
+      apb_psel    = 1'b0;
+      apb_penable = 1'b0;
+      if (apb_busy)
+        apb_drop = 1;
+      #(0.3 * pclk_ns);
+      presetn = 1'b1;
+    end else begin
+      repeat (pulse_edge - 1) @(posedge pclk);
+      #(0.3 * pclk_ns);
+      presetn = 1'b0;
+      @(posedge pclk);
+      #(0.4 * pclk_ns);
+      apb_psel    = 1'b0;
+      apb_penable = 1'b0;
+      #(0.1 * pclk_ns);
+      presetn = 1'b1;
+    end
+    if (trace)
+      $display("TRACE APB_RESET");
+    wait (apb_busy == 0 && apb_requests.size() == 0);
+    if (apb_abandoned)
+      waiting_hits++;
+    else
+      record_edges(EDGES_ORDINARY);
+
+    // Next access
+    abandon_value++;
+    if (next_write) begin
+      apb_access(1, ADDR_CPU_MAP + 16'(FOLLOW_KEY * 4), abandon_value, data, error, abandoned, !start_late);
+      if (abandoned || error)
+        fail($sformatf("%s: write abandoned %0d, PSLVERR %0d", where, abandoned, error));
+    end else begin
+      apb_access(0, ADDR_MAP_READY, 0, data, error, abandoned, !start_late);
+      if (abandoned || error || data !== 32'(ready_bits))
+        fail($sformatf("%s: read %08h, PSLVERR %0d, expected %08h", where, data, error, ready_bits));
+    end
+    if (!abandoned)
+      record_edges(short_pulse ? (start_late ? EDGES_NONE_LATER : EDGES_NONE_RISE)
+                               : (start_late ? EDGES_ONE_LATER : EDGES_ONE_RISE), where);
+
+    // Entries after both writes
+    if (next_write) begin
+      apb_read(ADDR_CPU_MAP + 16'(FOLLOW_KEY * 4), data, error);
+      record_edges(EDGES_ORDINARY);
+      if (error || data !== abandon_value)
+        fail($sformatf("%s: write not performed, entry %08h, expected %08h", where, data, abandon_value));
+      cpu_map[FOLLOW_KEY] = data;
+    end
+    if (waiting_write(waiting)) begin
+      apb_read(address, data, error);
+      record_edges(EDGES_ORDINARY);
+      if (error || (data !== old_entry && data !== new_entry))
+        fail($sformatf("%s: interrupted write left %08h, expected %08h or %08h", where, data,
+                       old_entry, new_entry));
+      if (waiting == WAITING_MAP_WRITE)
+        cpu_map[WAITING_KEY] = data;
+      else
+        device_map[DEVICE_KEY] = data;
+    end
+  endtask
+
+  // For each kind, every edge from the first of the access phase to the one
+  // at which an undisturbed access completes, and short pulses in every gap
+  // before it. Only every_case brings in the counter, head and device map
+  // accesses, and the next access started one edge after presetn rises.
+  task automatic abandon_at_ratio(real ratio, bit every_case);
+    int hits_before;
+    int pulses_before;
+    int lengths [WAITING_KINDS];
+    int kinds;
+    int stride;
+    hits_before   = waiting_hits;
+    pulses_before = pulses;
+    ratio_edges   = '{0, 0, 0, 0, 0};
+    set_pclk_period(ratio * period_ns);
+    edges_bounded = ratio == LEAST_PCLK_RATIO;
+    kinds  = every_case ? WAITING_KINDS : WAITING_MAP_WRITE + 1;
+    stride = every_case ? 1 : 2;
+    ordinary_accesses(kinds, lengths);
+
+    for (int waiting = 0; waiting < kinds; waiting++) begin
+      for (int pulse_edge = 1; pulse_edge <= lengths[waiting]; pulse_edge++)
+        for (int step = 0; step < 4; step += stride)
+          abandon_step(waiting, pulse_edge, 0, step[1], step[0]);
+      for (int pulse_edge = 0; pulse_edge < lengths[waiting]; pulse_edge++)
+        for (int step = 0; step < 4; step += stride)
+          abandon_step(waiting, pulse_edge, 1, step[1], step[0]);
+    end
+    edges_bounded = 0;
+
+    note($sformatf("pclk %0.1f clk periods: %0d of %0d pulses met a waiting access", ratio,
+                   waiting_hits - hits_before, pulses - pulses_before));
+    report_edges("  longest", ratio_edges, every_case);
+    if (waiting_hits == hits_before)
+      fail($sformatf("bench: no presetn pulse met a waiting access at %0.1f clk periods a pclk period", ratio));
+  endtask
+
+  task automatic test_apb_abandon();
+    // Every case at the default ratio and the least period, which come
+    // first. At 6.5 the pclk edges fall at two phases of clk in turn, at the
+    // others always at one.
+    real ratios [6] = '{10.0, 4.0, 5.0, 6.5, 8.0, 12.0};
+    setup_maps();
+    map_write(0, ABANDON_KEY, 32'hA5A5_C3C3);
+    map_write(0, DEVICE_KEY, 32'h5B00_0000);
+    map_write(1, WAITING_KEY, 32'h4500_0000);
+    map_write(1, FOLLOW_KEY, 32'h4400_0000);
+    set_map_ready(2'b10);
+
+    // A counter and a head that no other register read returns
+    send_in_order(COUNTER_QUEUE, observed_head[COUNTER_QUEUE], 3, PASS, 16'h03A5);
+    wait_quiet();
+    set_head(HEAD_QUEUE, HEAD_VALUE);
+    longest_edges = '{0, 0, 0, 0, 0};
+    waiting_hits  = 0;
+    pulses        = 0;
+
+    foreach (ratios[i])
+      abandon_at_ratio(ratios[i], i < 2);
+    set_pclk_period(2.0 * PCLK_HALF_NS);
+
+    report_edges("longest at any ratio", longest_edges, 1);
+    note($sformatf("bounds at the least pclk period: %0d pclk edges for an ordinary access, %0d after a pulse",
+                   EDGES_BOUND, EDGES_BOUND_PULSE));
+    read_expect(ADDR_MAP_READY, 2);
+    read_expect(ADDR_DEVICE_MAP + 16'(ABANDON_KEY * 4), 32'hA5A5_C3C3);
+    read_expect(ADDR_CPU_MAP + 16'(FOLLOW_KEY * 4), cpu_map[FOLLOW_KEY]);
+    read_expect(ADDR_BYTES + 16'(COUNTER_INDEX * 8), 32'(shadow_bytes[COUNTER_INDEX]));
+    read_expect(ADDR_HEAD + 16'(HEAD_QUEUE * 4), HEAD_VALUE);
+  endtask
+
+  // ==========================================================================
+  // Test: copies of flushed records
+  // ==========================================================================
+  logic [95:0] stored_words [longint];
+
+  // A copy of a verdict already taken, with the same handle
+  function automatic spec_t copy_of(longint order, int fate);
+    logic [95:0] word;
+    spec_t       request;
+    word    = stored_words[order];
+    request = verdict(int'(word[4:0]), order, int'(word[23:21]), int'(word[24]), int'(word[32:25]),
+                      int'(word[80:65]), fate);
+    request.handle = word[64:33];
+    return request;
+  endfunction
+
+  // Tags head+1 to head+W-1 stored behind a lost head, each with its own
+  // buffer, their words kept for copies, and the queue then disabled
+  task automatic store_behind_lost_head(int queue);
+    longint head;
+    head = observed_head[queue];
+    stored_words.delete();
+    set_enables('1);
+    for (int i = 1; i < window_depth; i++) begin
+      departure_cycle.delete(latency_key(queue, head + i));
+      send(i % PORTS, verdict(queue, head + i, i % 3 == 0 ? TX : PASS, 0, 0, 200 + i, FATE_RELEASE));
+    end
+    while (!ports_idle())
+      @(posedge clk);
+    repeat (20) @(posedge clk);
+    foreach (expected[handle])
+      if (expected[handle].queue == queue)
+        stored_words[expected[handle].order] = expected[handle].verdict;
+    if (stored_words.size() != window_depth - 1)
+      fail($sformatf("bench: %0d records stored behind the lost head, expected %0d", stored_words.size(),
+                     window_depth - 1));
+    set_enables(~(32'd1 << queue));
+  endtask
+
+  task automatic head_write(int queue, longint new_head);
+    convert_to_flush(queue);
+    write_expect(ADDR_HEAD_WRITE, (32'(queue) << 16) | 32'(new_head & 16'hFFFF));
+  endtask
+
+  function automatic void restart_queue(int queue, longint new_head);
+    for (int o = 0; o < OUTPUTS; o++)
+      last_order[o][queue] = -1;
+    observed_head[queue] = new_head;
+  endfunction
+
+  // Waits for a flushed record to leave, and returns the cycle
+  task automatic flushed_departure(int queue, longint order, output longint departed);
+    longint start = cycle;
+    while (!departure_cycle.exists(latency_key(queue, order)) && cycle - start < 1000)
+      @(posedge clk);
+    departed = departure_cycle.exists(latency_key(queue, order)) ? departure_cycle[latency_key(queue, order)] : -1;
+    if (departed < 0)
+      fail($sformatf("queue %0d tag %0d never left in the flush", queue, order & 16'hFFFF));
+  endtask
+
+  // Copies of flushed tags head+1 to head+last, each sent a few cycles after
+  // its record left (0 to 7 in turn when spread, else 4), and the lost head
+  // sent late
+  task automatic copies_in_flush(int queue, longint head, int last, bit spread);
+    longint departed;
+    for (int i = 1; i <= last; i++) begin
+      flushed_departure(queue, head + i, departed);
+      if (departed < 0)
+        return;
+      send(i % PORTS, copy_of(head + i, FATE_DUPLICATE), departed + (spread ? (i + 3) % 8 : 4));
+      if (i == 1)
+        send(2, verdict(queue, head, PASS, 0, 0, 64, FATE_RETURN));
+    end
+    while (!ports_idle())
+      @(posedge clk);
+  endtask
+
+  // A STATUS read started offset cycles after the start of a HEAD_WRITE
+  // access. pclk is stretched by whole clk periods, so that both accesses
+  // cross the bridge at the same phase.
+  task automatic flush_busy_probe(int queue, bit full, int offset, output bit busy);
+    longint      head;
+    longint      write_start;
+    real         edge_time;
+    real         shift;
+    logic [31:0] status;
+    bit          error;
+    head = observed_head[queue];
+    if (full)
+      store_behind_lost_head(queue);
+    head_write(queue, head + 128);
+    write_start = apb_start_cycle;
+    edge_time   = apb_start_time - APB_DRIVE_DELAY + offset * period_ns;
+    shift       = offset * period_ns;
+    shift       = shift - 2.0 * pclk_half_ns * $floor(shift / (2.0 * pclk_half_ns));
+    if (shift > 0.0)
+      stretch_pclk(shift);
+    if ($realtime > edge_time - pclk_half_ns) begin
+      fail($sformatf("bench: a STATUS read cannot start %0d cycles after the HEAD_WRITE", offset));
+      busy = 0;
+    end else begin
+      #(edge_time - pclk_half_ns - $realtime);
+      apb_read(ADDR_STATUS, status, error);
+      busy = !error && status[1];
+      if (apb_start_cycle - write_start != offset)
+        fail($sformatf("bench: STATUS read started %0d cycles after the HEAD_WRITE, not %0d",
+                       apb_start_cycle - write_start, offset));
+    end
+    wait_flush_done();
+    wait_quiet();
+    restart_queue(queue, head + 128);
+  endtask
+
+  // Back-to-back STATUS reads after a HEAD_WRITE bound the flag's fall, and
+  // single reads then find the last offset at which it reads set
+  task automatic measure_flush_busy(int queue, bit full, output int length);
+    longint      head;
+    longint      write_start;
+    int          set_offset = 0;
+    int          clear_offset = 0;
+    int          middle;
+    bit          busy;
+    logic [31:0] status;
+    bit          error;
+    head = observed_head[queue];
+    if (full)
+      store_behind_lost_head(queue);
+    head_write(queue, head + 128);
+    write_start = apb_start_cycle;
+    forever begin
+      apb_read(ADDR_STATUS, status, error);
+      if (error || !status[1] || cycle - write_start > 5000)
+        break;
+      set_offset = int'(apb_start_cycle - write_start);
+    end
+    clear_offset = int'(apb_start_cycle - write_start);
+    if (error || status[1] || set_offset == 0)
+      fail($sformatf("STATUS %08h error %0d after a HEAD_WRITE", status, error));
+    wait_quiet();
+    restart_queue(queue, head + 128);
+
+    while (clear_offset - set_offset > 1) begin
+      middle = (set_offset + clear_offset) / 2;
+      flush_busy_probe(queue, full, middle, busy);
+      if (busy)
+        set_offset = middle;
+      else
+        clear_offset = middle;
+    end
+    length = set_offset;
+  endtask
+
+  task automatic test_flush_copies();
+    int          queue = 10;
+    longint      head;
+    int          full_length;
+    int          empty_length;
+    logic [31:0] status;
+    bit          error;
+    setup_maps();
+
+    // Copies of valid slots, before the flush and ahead of it
+    head = observed_head[queue];
+    store_behind_lost_head(queue);
+    send(0, copy_of(head + 5, FATE_DUPLICATE));
+    repeat (20) @(posedge clk);
+    head_write(queue, head + 128);
+    send(3, copy_of(head + window_depth - 1, FATE_DUPLICATE));
+
+    // Copies of flushed records and the lost head, while the flush runs
+    copies_in_flush(queue, head, 8, 1);
+    apb_read(ADDR_STATUS, status, error);
+    if (error || status[1:0] != 2'b11)
+      fail($sformatf("STATUS %08h after the copies were taken, expected FLUSH_BUSY", status));
+    wait_flush_done();
+    read_expect(ADDR_HEAD + 16'(queue * 4), (head + 128) & 16'hFFFF);
+
+    // Copies behind the new head
+    send(0, copy_of(head + 2, FATE_DUPLICATE));
+    send(1, copy_of(head + window_depth - 1, FATE_DUPLICATE));
+    send(2, verdict(queue, head, PASS, 0, 0, 64, FATE_DUPLICATE));
+    wait_quiet();
+    restart_queue(queue, head + 128);
+    check_counters(queue);
+
+    // A copy of every flushed record four cycles after it left
+    head = observed_head[queue];
+    store_behind_lost_head(queue);
+    head_write(queue, head + 128);
+    copies_in_flush(queue, head, window_depth - 1, 0);
+    wait_flush_done();
+    wait_quiet();
+    restart_queue(queue, head + 128);
+    check_counters(queue);
+
+    // FLUSH_BUSY length, counted between the starts of the HEAD_WRITE and
+    // STATUS accesses, for a full window and an empty one
+    measure_flush_busy(queue, 1, full_length);
+    measure_flush_busy(queue, 0, empty_length);
+    note($sformatf("FLUSH_BUSY set for STATUS reads started up to %0d cycles after the HEAD_WRITE access, %0d records flushed",
+                   full_length, window_depth - 1));
+    note($sformatf("FLUSH_BUSY set for STATUS reads started up to %0d cycles after the HEAD_WRITE access, none flushed",
+                   empty_length));
+    check_counters(queue);
+
+    // Queue enabled again from its new head
+    set_enables('1);
+    send_in_order(queue, observed_head[queue], 12, TX, 64);
+    wait_quiet();
+    check_counters(queue);
+  endtask
+
+  // ==========================================================================
   // Test selection
   // ==========================================================================
   // Each test runs in a process of its own, which keeps the simulator's
   // generated code for any one process small enough to compile quickly
-  localparam string TEST_NAMES [16] = '{"workload", "latency", "core_reset", "apb_reset",
+  localparam string TEST_NAMES [18] = '{"workload", "latency", "core_reset", "apb_reset",
                                          "backpressure", "window", "duplicates", "bank_conflict",
                                          "counters", "flush", "registers", "map_race",
-                                         "ready_register", "ready_reset", "ready_misses", "ready_race"};
+                                         "ready_register", "ready_reset", "ready_misses", "ready_race",
+                                         "apb_abandon", "flush_copies"};
 
   int test_selected = -1;
   bit test_done     = 0;
@@ -3388,6 +3922,8 @@
   initial begin wait (test_selected == 13); test_ready_reset();   test_done = 1; end
   initial begin wait (test_selected == 14); test_ready_misses();  test_done = 1; end
   initial begin wait (test_selected == 15); test_ready_race();    test_done = 1; end
+  initial begin wait (test_selected == 16); test_apb_abandon();   test_done = 1; end
+  initial begin wait (test_selected == 17); test_flush_copies();  test_done = 1; end
 
   // A run may name several tests, separated by commas. Each after the first
   // starts from a core reset with the bench's settings at their defaults.
@@ -3455,7 +3991,7 @@
       forever #(period_ns / 2.0) clk = ~clk;
       begin
         #2.7;
-        forever #(PCLK_HALF_NS) pclk = ~pclk;
+        forever #(pclk_half_ns) pclk = ~pclk;
       end
       port_drivers();
       output_monitors();

# ----------------------------------------------------------------------------
# 1_5_bench.patch  Release 1.5: bench for the map ready bits
# ----------------------------------------------------------------------------

--- a/tb/verdict_engine_tb.sv
+++ b/tb/verdict_engine_tb.sv
@@ -66,6 +66,7 @@
   localparam logic [15:0] ADDR_ID           = 16'h0000;
   localparam logic [15:0] ADDR_CONFIG       = 16'h0004;
   localparam logic [15:0] ADDR_STATUS       = 16'h0008;
+  localparam logic [15:0] ADDR_MAP_READY    = 16'h000C;
   localparam logic [15:0] ADDR_QUEUE_ENABLE = 16'h0010;
   localparam logic [15:0] ADDR_HEAD_WRITE   = 16'h0014;
   localparam logic [15:0] ADDR_HEAD         = 16'h0100;
@@ -270,6 +271,13 @@
   longint          race_old_count      = 0;
   longint          race_new_count      = 0;
 
+  // Map ready bits, and a write of them under way
+  logic [1:0]      ready_bits          = 2'b00;
+  logic [1:0]      ready_writing_value = 2'b00;
+  bit              ready_writing       = 0;
+  int              ready_race          = 0;
+  longint          ready_settled_count = 0;
+
   // Core reset bookkeeping
   int           epoch               = 0;
   longint       reset_fall_cycle    = 0;
@@ -277,6 +285,7 @@
   longint       poison_until        = 0;
   bit           checks_active       = 0;
   int           presetn_low_edges   = 0;
+  bit           ready_traced        = 0;
 
   // Completion port drivers
   int           port_count          = PORTS;
@@ -381,9 +390,16 @@
     return verdict[24] ? cpu_map[verdict[32:25]] : device_map[verdict[32:25]];
   endfunction
 
-  // Output, word and class of a released record for a map entry
-  function automatic void action(logic [95:0] verdict, logic [31:0] entry, output int output_index,
-                                 output logic [95:0] word, output int statistics_class);
+  // Ready bit of a redirect's map
+  function automatic bit map_ready_bit(logic [95:0] verdict, logic [1:0] bits);
+    return verdict[24] ? bits[1] : bits[0];
+  endfunction
+
+  // Output, word and class of a released record for a map entry and the
+  // ready bit of its map
+  function automatic void action(logic [95:0] verdict, logic [31:0] entry, bit ready,
+                                 output int output_index, output logic [95:0] word,
+                                 output int statistics_class);
     int code;
     code = int'(verdict[23:21]);
     output_index     = FREE;
@@ -401,9 +417,10 @@
       output_index     = verdict[24] ? CPU : EGRESS;
       word             = descriptor(verdict, int'(entry[15:0]), 1);
       statistics_class = CLASS_REDIRECT;
-    end else if (code == REDIRECT) begin
+    end else if (code == REDIRECT && ready) begin
       // A redirect whose entry is invalid leaves as a PASS, with return code 2
-      // in place of the 4 received
+      // in place of the 4 received, once its map is ready. Before that it is
+      // freed and counted as drop.
       output_index     = HOST;
       word             = descriptor(verdict, 0, 0);
       word[71:69]      = 3'(PASS);
@@ -425,7 +442,8 @@
     item.length     = length;
     item.epoch      = epoch;
     item.directed   = 1;
-    action(item.word, map_entry(item.word), item.output_index, item.expect_word, statistics_class);
+    action(item.word, map_entry(item.word), map_ready_bit(item.word, ready_bits), item.output_index,
+           item.expect_word, statistics_class);
     item.stat_index = queue * 4 + statistics_class;
     if (fate == FATE_RETURN) begin
       item.output_index = FREE;
@@ -481,9 +499,10 @@
       return;
     end
 
-    // A map write may have been acknowledged since the item was made
+    // A map or ready write may have been acknowledged since the item was made
     if (item.fate == FATE_RELEASE) begin
-      action(item.word, map_entry(item.word), item.output_index, item.expect_word, statistics_class);
+      action(item.word, map_entry(item.word), map_ready_bit(item.word, ready_bits), item.output_index,
+             item.expect_word, statistics_class);
       item.stat_index = item.queue * 4 + statistics_class;
     end
 
@@ -524,21 +543,26 @@
     return int'(verdict[24]) * 256 + int'(verdict[32:25]);
   endfunction
 
-  // Racing redirect, pending in both classes
+  // Racing redirect, pending in both classes. A write of the ready bits
+  // races with every redirect on the map whose bit it changes.
   function automatic void mark_race(int unsigned handle);
     expectation_t entry;
     int           slot;
     int           statistics_class;
+    logic [31:0]  new_entry;
+    bit           new_ready;
     entry = expected[handle];
     slot  = map_slot(entry.verdict);
     if (entry.kind != KIND_RELEASE || entry.group != 0 || entry.race != 0 ||
-        entry.verdict[23:21] != 3'(REDIRECT) || !writing_value.exists(slot))
+        entry.verdict[23:21] != 3'(REDIRECT) || !(writing_value.exists(slot) || ready_writing))
       return;
-    action(entry.verdict, writing_value[slot], entry.other_output, entry.other_word, statistics_class);
+    new_entry = writing_value.exists(slot) ? writing_value[slot] : map_entry(entry.verdict);
+    new_ready = map_ready_bit(entry.verdict, ready_writing ? ready_writing_value : ready_bits);
+    action(entry.verdict, new_entry, new_ready, entry.other_output, entry.other_word, statistics_class);
     if (entry.other_output == entry.output_index && entry.other_word == entry.word)
       return;
 
-    entry.race             = writing_race[slot];
+    entry.race             = writing_value.exists(slot) ? writing_race[slot] : ready_race;
     entry.other_stat_index = entry.queue * 4 + statistics_class;
     if (entry.other_stat_index != entry.stat_index) begin
       pending_packets[entry.other_stat_index] += 1;
@@ -547,6 +571,59 @@
     expected[handle] = entry;
   endfunction
 
+  // Outcome of a racing record fixed before it leaves, by the old or the new
+  // rule
+  function automatic void settle_before_departure(int unsigned handle, bit new_rule);
+    expectation_t entry;
+    int           unseen;
+    longint       key;
+    entry  = expected[handle];
+    key    = longint'(entry.race) * QUEUES + entry.queue;
+    unseen = new_rule ? entry.stat_index : entry.other_stat_index;
+    if (entry.other_stat_index != entry.stat_index) begin
+      pending_packets[unseen] -= 1;
+      pending_bytes[unseen]   -= longint'(entry.length);
+    end
+    if (new_rule) begin
+      if (!race_new_first.exists(key) || entry.order < race_new_first[key])
+        race_new_first[key] = entry.order;
+      entry.output_index = entry.other_output;
+      entry.word         = entry.other_word;
+      entry.stat_index   = entry.other_stat_index;
+    end
+    entry.race       = 0;
+    expected[handle] = entry;
+  endfunction
+
+  // At the acknowledge of a ready write, a racing record whose queue still
+  // misses a lower tag cannot have been released, so it takes the new rule.
+  // A write refused with PSLVERR leaves every racing record on the old one.
+  // After an abandoned write either rule stays allowed, since the write may
+  // have been performed.
+  function automatic void settle_ready_race(bit written);
+    bit  present [longint];
+    bit  waiting;
+    int  queue;
+    foreach (expected[handle])
+      present[latency_key(expected[handle].queue, expected[handle].order)] = 1;
+    foreach (expected[handle]) begin
+      if (expected[handle].race != ready_race)
+        continue;
+      if (!written) begin
+        settle_before_departure(handle, 0);
+        continue;
+      end
+      queue   = expected[handle].queue;
+      waiting = 0;
+      for (longint order = observed_head[queue]; order < expected[handle].order && !waiting; order++)
+        waiting = !present.exists(latency_key(queue, order));
+      if (waiting) begin
+        settle_before_departure(handle, 1);
+        ready_settled_count++;
+      end
+    end
+  endfunction
+
   // Outcome of a racing record, old then new in tag order
   function automatic void settle_race(inout expectation_t entry, input int output_index,
                                       input logic [95:0] data);
@@ -793,6 +870,14 @@
       offering[port] = 0;
     forever begin
       @(posedge clk);
+
+      // The sweep has ended once every port is ready, which the trace marks
+      // ahead of any verdict that a port takes then
+      if (trace && !ready_traced && reset_rise_cycle >= 0 && cmp_ready === 4'hF) begin
+        $display("TRACE READY");
+        ready_traced = 1;
+      end
+
       for (int port = 0; port < port_count; port++) begin
         if (cmp_valid[port] === 1'b1 && cmp_ready[port] === 1'b1) begin
           if (offering[port]) begin
@@ -993,6 +1078,15 @@
   // read either entry
   function automatic void start_map_write(logic [15:0] address, logic [31:0] value);
     int slot;
+    if ((address & 16'hFFFC) == ADDR_MAP_READY) begin
+      ready_writing       = 1;
+      ready_writing_value = value[1:0];
+      ready_race          = next_race;
+      next_race++;
+      foreach (expected[handle])
+        mark_race(handle);
+      return;
+    end
     slot = address_slot(address);
     if (slot < 0)
       return;
@@ -1007,6 +1101,14 @@
   // The shadow takes the entry when the access completes without PSLVERR
   function automatic void finish_map_write(logic [15:0] address, logic [31:0] value, bit written);
     int slot;
+    if ((address & 16'hFFFC) == ADDR_MAP_READY) begin
+      if (written)
+        ready_bits = value[1:0];
+      ready_writing = 0;
+      if (!apb_abandoned)
+        settle_ready_race(written);
+      return;
+    end
     slot = address_slot(address);
     if (slot < 0)
       return;
@@ -1180,6 +1282,7 @@
   // Resets and bring-up
   // ==========================================================================
   function automatic void clear_shadows();
+    ready_bits = 2'b00;
     foreach (device_map[i]) begin
       device_map[i] = 0;
       cpu_map[i]    = 0;
@@ -1235,8 +1338,6 @@
     for (int port = 0; port < PORTS; port++)
       if (cmp_ready[port] !== 1'b1)
         fail($sformatf("cmp%0d_ready low after the sweep", port));
-    if (trace)
-      $display("TRACE READY");
   endtask
 
   task automatic core_reset_assert();
@@ -1245,6 +1346,7 @@
     rst_n = 1'b0;
     reset_fall_cycle = cycle;
     reset_rise_cycle = -1;
+    ready_traced     = 0;
     if (trace)
       $display("TRACE RESET");
     forget_block_contents();
@@ -1285,7 +1387,8 @@
     note($sformatf("window depth %0d", window_depth));
   endtask
 
-  // Keys 0 to 7 valid, 8 to 11 invalid with target bits set, 12 to 15 left at zero
+  // Keys 0 to 7 valid, 8 to 11 invalid with target bits set, 12 to 15 left at
+  // zero, then both maps marked ready as a driver does after loading them
   task automatic setup_maps();
     for (int key = 0; key < 8; key++) begin
       map_write(0, key, 32'h8000_0000 | ((key * 32'h0123) << 16) | (32'hD000 + key));
@@ -1295,6 +1398,11 @@
       map_write(0, key, 32'h7FFF_0000 | (32'hE000 + key));
       map_write(1, key, 32'h0000_0000 | (32'hF000 + key));
     end
+    set_map_ready(2'b11);
+  endtask
+
+  task automatic set_map_ready(logic [1:0] bits);
+    write_expect(ADDR_MAP_READY, 32'(bits));
   endtask
 
   // ==========================================================================
@@ -1555,21 +1663,34 @@
     read_expect(ADDR_DEVICE_MAP + 16'd16, 0);
     read_expect(ADDR_CPU_MAP + 16'd20, 0);
     read_expect(ADDR_QUEUE_ENABLE, 32'hFFFF_FFFF);
+    read_expect(ADDR_MAP_READY, 0);
     for (int queue = 0; queue < queue_count; queue += 7) begin
       read_expect(ADDR_HEAD + 16'(queue * 4), 0);
       check_counters(queue);
     end
 
-    // Redirects with the maps cleared by the sweep
+    // Redirects with the maps and their ready bits cleared by the sweep are
+    // freed, and once the bits are set they leave on host receive
     for (int queue = 1; queue < queue_count; queue += 5)
       for (int tag = 0; tag < 8; tag++)
         send(tag % PORTS, verdict(queue, tag, REDIRECT, tag % 2, tag, 100, FATE_RELEASE));
     wait_quiet();
     for (int queue = 1; queue < queue_count; queue += 5) begin
+      read_expect(ADDR_PACKETS + 16'((queue * 4 + CLASS_DROP) * 8), 8);
+      read_expect(ADDR_BYTES + 16'((queue * 4 + CLASS_DROP) * 8), 800);
+      read_expect(ADDR_PACKETS + 16'((queue * 4 + CLASS_PASS) * 8), 0);
+      read_expect(ADDR_PACKETS + 16'((queue * 4 + CLASS_REDIRECT) * 8), 0);
+    end
+    set_map_ready(2'b11);
+    for (int queue = 1; queue < queue_count; queue += 5)
+      for (int tag = 8; tag < 16; tag++)
+        send(tag % PORTS, verdict(queue, tag, REDIRECT, tag % 2, tag, 100, FATE_RELEASE));
+    wait_quiet();
+    for (int queue = 1; queue < queue_count; queue += 5) begin
       read_expect(ADDR_PACKETS + 16'((queue * 4 + CLASS_PASS) * 8), 8);
       read_expect(ADDR_BYTES + 16'((queue * 4 + CLASS_PASS) * 8), 800);
       read_expect(ADDR_PACKETS + 16'((queue * 4 + CLASS_REDIRECT) * 8), 0);
-      read_expect(ADDR_PACKETS + 16'((queue * 4 + CLASS_DROP) * 8), 0);
+      read_expect(ADDR_PACKETS + 16'((queue * 4 + CLASS_DROP) * 8), 8);
       gen_next[queue] = observed_head[queue];
     end
 
@@ -2421,6 +2542,7 @@
     read_expect(ADDR_ID | 16'd3, ID_VALUE);
     read_expect(ADDR_CONFIG, 32'h0000_2000 | 32'(window_depth));
     read_expect(ADDR_STATUS, 32'h1);
+    read_expect(ADDR_MAP_READY, 0);
     read_expect(ADDR_QUEUE_ENABLE, 32'hFFFF_FFFF);
     read_expect(ADDR_HEAD_WRITE, 0);
     for (int q = 0; q < QUEUES; q += 9) begin
@@ -2435,7 +2557,7 @@
     read_expect(ADDR_BYTES + 16'(127 * 8 + 4), 0);
 
     // Unmapped addresses end with PSLVERR and read 0
-    unmapped = '{16'h000C, 16'h0018, 16'h00FC, 16'h0180, 16'h0280, 16'h0800,
+    unmapped = '{16'h001C, 16'h0018, 16'h00FC, 16'h0180, 16'h0280, 16'h0800,
                  16'h1400, 16'h2400, 16'h3000, 16'h4400, 16'h5400, 16'hFFFC};
     foreach (unmapped[i]) begin
       read_expect(unmapped[i], 0, 1);
@@ -2700,13 +2822,552 @@
   endtask
 
   // ==========================================================================
+  // Test: map ready register
+  // ==========================================================================
+  task automatic ready_access(bit write, logic [31:0] value, bit expect_error, string when);
+    logic [31:0] data;
+    bit          error;
+    bit          abandoned;
+    apb_access(write, ADDR_MAP_READY, value, data, error, abandoned);
+    if (abandoned || error != expect_error)
+      fail($sformatf("MAP_READY %s %s: PSLVERR %0d, expected %0d", write ? "write" : "read", when,
+                     error, expect_error));
+  endtask
+
+  task automatic test_ready_register();
+    logic [31:0] patterns [8];
+
+    // Reset value, and every pattern read back with bits 31:2 ignored, at
+    // each byte offset of the word
+    read_expect(ADDR_MAP_READY, 0);
+    patterns = '{32'h1, 32'h2, 32'h3, 32'h0, 32'hFFFF_FFFF, 32'hFFFF_FFFC, 32'hAAAA_AAAA, 32'h5555_5555};
+    foreach (patterns[i]) begin
+      write_expect(ADDR_MAP_READY | 16'(i % 4), patterns[i]);
+      read_expect(ADDR_MAP_READY, patterns[i] & 32'h3);
+      read_expect(ADDR_MAP_READY | 16'((i + 1) % 4), patterns[i] & 32'h3);
+    end
+
+    // Neighbouring registers stay apart
+    set_map_ready(2'b10);
+    set_enables(32'h0000_0001);
+    read_expect(ADDR_MAP_READY, 2);
+    read_expect(ADDR_STATUS, 1);
+    set_enables('1);
+    set_map_ready(2'b01);
+    read_expect(ADDR_QUEUE_ENABLE, 32'hFFFF_FFFF);
+    read_expect(ADDR_STATUS, 1);
+    write_expect(ADDR_STATUS, 32'h0000_0002, 1);
+    read_expect(ADDR_MAP_READY, 1);
+
+    // presetn alone keeps the bits
+    set_map_ready(2'b10);
+    apb_reset_pulse(10.0);
+    first_access_read(ADDR_MAP_READY, 2);
+    set_map_ready(2'b01);
+    apb_reset_pulse(200.0);
+    first_access_read(ADDR_MAP_READY, 1);
+    interrupted_access(0, ADDR_MAP_READY, 0, 2);
+    first_access_read(ADDR_MAP_READY, 1);
+
+    // A core reset clears them. Accesses end with PSLVERR during the reset
+    // and the sweep, from the first cycle after the reset, and not after it.
+    set_map_ready(2'b11);
+    core_reset_assert();
+    repeat (8) @(posedge clk);
+    ready_access(0, 0, 1, "during the core reset");
+    ready_access(1, 32'h3, 1, "during the core reset");
+    repeat (30) @(posedge clk);
+    core_reset_release();
+    ready_access(0, 0, 1, "in the first cycle after the core reset");
+    ready_access(1, 32'h3, 1, "during the sweep");
+    wait_ready();
+    ready_access(0, 0, 0, "after the sweep");
+    read_expect(ADDR_MAP_READY, 0);
+    set_map_ready(2'b10);
+    read_expect(ADDR_MAP_READY, 2);
+  endtask
+
+  // ==========================================================================
+  // Test: map ready bits across resets
+  // ==========================================================================
+  // A write of the bits waits in the bridge when the core reset falls,
+  // after delay cycles of its enable phase
+  int ready_writes_refused;
+  int ready_writes_done;
+
+  task automatic reset_during_ready_write(logic [31:0] value, int delay);
+    logic [31:0] data;
+    bit          error;
+    bit          abandoned;
+    fork
+      apb_access(1, ADDR_MAP_READY, value, data, error, abandoned);
+    join_none
+    wait (apb_psel === 1'b1 && apb_penable === 1'b1);
+    repeat (delay) @(posedge clk);
+    core_reset_assert();
+    wait (apb_busy == 0 && apb_requests.size() == 0);
+    note($sformatf("MAP_READY write %0d cycles into its enable phase at the core reset: PSLVERR %0d",
+                   delay, apb_error));
+    if (apb_error)
+      ready_writes_refused++;
+    else
+      ready_writes_done++;
+    repeat (30) @(posedge clk);
+  endtask
+
+  task automatic test_ready_reset();
+    int              queues [4] = '{2, 9, 18, 27};
+    int              delays [6] = '{0, 4, 9, 15, 24, 32};
+    longint          first_accept;
+    logic [31:0]     data;
+    bit              error;
+    bit              abandoned;
+    setup_maps();
+    mix_all();
+    gen_mix[MIX_DEVICE_MISS] = 12;
+    gen_mix[MIX_CPU_MISS]    = 12;
+    set_ready_all(READY_BURSTS, 85);
+    start_random('1, 8);
+    repeat (1500) @(posedge clk);
+
+    // Core reset in traffic with both bits set and a write of them in the bridge
+    set_ready_all(READY_HIGH, 100);
+    reset_during_ready_write(32'h1, delays[0]);
+
+    // Redirects waiting at the ports enter in the first cycles after the
+    // sweep and are freed
+    core_reset_release();
+    ready_access(0, 0, 1, "in the first cycle after the core reset");
+    foreach (queues[i])
+      for (int tag = 0; tag < 8; tag++)
+        send(tag % PORTS, verdict(queues[i], tag, REDIRECT, tag % 2, tag * 3, 100 + tag, FATE_RELEASE));
+    wait_ready();
+    first_accept = cycle;
+    foreach (accept_cycle[handle])
+      if (accept_cycle[handle] > reset_rise_cycle && accept_cycle[handle] < first_accept)
+        first_accept = accept_cycle[handle];
+    note($sformatf("first redirect after the core reset accepted %0d cycles after rst_n rose",
+                   first_accept - reset_rise_cycle));
+    if (first_accept - reset_rise_cycle > SWEEP_CYCLES + 16)
+      fail($sformatf("redirects waiting at the ports entered %0d cycles after rst_n rose",
+                     first_accept - reset_rise_cycle));
+    read_expect(ADDR_MAP_READY, 0);
+    wait_quiet();
+    foreach (queues[i]) begin
+      read_expect(ADDR_PACKETS + 16'((queues[i] * 4 + CLASS_DROP) * 8), 8);
+      read_expect(ADDR_BYTES + 16'((queues[i] * 4 + CLASS_DROP) * 8), 828);
+      read_expect(ADDR_PACKETS + 16'((queues[i] * 4 + CLASS_PASS) * 8), 0);
+      read_expect(ADDR_PACKETS + 16'((queues[i] * 4 + CLASS_REDIRECT) * 8), 0);
+      check_counters(queues[i]);
+    end
+
+    // The write in the bridge at other points of its access. The later ones
+    // are performed before the reset and complete without PSLVERR, and the
+    // bits read 0 after the sweep either way.
+    for (int i = 1; i < 6; i++) begin
+      reset_during_ready_write(32'h3, delays[i]);
+      core_reset_release();
+      wait_ready();
+      read_expect(ADDR_MAP_READY, 0);
+    end
+    if (ready_writes_refused == 0 || ready_writes_done == 0)
+      fail($sformatf("MAP_READY writes at a core reset: %0d refused and %0d performed, not both kinds",
+                     ready_writes_refused, ready_writes_done));
+
+    // presetn alone in traffic keeps the bits, one map ready and the other not
+    setup_maps();
+    set_map_ready(2'b01);
+    set_ready_all(READY_BURSTS, 90);
+    start_random('1, 8);
+    repeat (500) @(posedge clk);
+    apb_reset_pulse(10.0);
+    first_access_read(ADDR_MAP_READY, 1);
+    repeat (300) @(posedge clk);
+    interrupted_access(0, ADDR_MAP_READY, 0, 2);
+    first_access_read(ADDR_MAP_READY, 1);
+    repeat (300) @(posedge clk);
+    apb_reset_pulse(200.0);
+    first_access_read(ADDR_MAP_READY, 1);
+    repeat (500) @(posedge clk);
+    stop_traffic();
+    set_ready_all(READY_HIGH, 100);
+    wait_quiet();
+    read_expect(ADDR_MAP_READY, 1);
+
+    // presetn during a write of the bits leaves the old or the new value
+    interrupted_access(1, ADDR_MAP_READY, 32'h2, 4);
+    apb_access(0, ADDR_MAP_READY, 0, data, error, abandoned, 1);
+    if (error || (data !== 32'h2 && data !== 32'h1))
+      fail($sformatf("MAP_READY after an interrupted write: %08h error %0d", data, error));
+    ready_bits = data[1:0];
+    for (int tag = 0; tag < 8; tag++)
+      send(tag % PORTS, verdict(30, observed_head[30] + tag, REDIRECT, tag % 2, 8 + tag % 4, 90, FATE_RELEASE));
+    wait_quiet();
+    for (int queue = 0; queue < queue_count; queue += 4)
+      check_counters(queue);
+    check_counters(30);
+  endtask
+
+  // ==========================================================================
+  // Test: misses by the map ready bits
+  // ==========================================================================
+  // Words on consecutive edges of an output from the first edge with its
+  // ready high, as host_run counts them
+  task automatic output_run(int output_index, output int words);
+    words = 0;
+    do
+      @(posedge clk);
+    while (out_ready[output_index] !== 1'b1);
+    while (out_valid[output_index] === 1'b1 && out_ready[output_index] === 1'b1) begin
+      words++;
+      @(posedge clk);
+    end
+  endtask
+
+  // Misses of one map wait at one output held low while misses of the other
+  // map leave on the other output. Release stops for every output once the
+  // held FIFO is full, and no miss is lost.
+  task automatic held_output_misses(int held_output, logic [1:0] bits);
+    int     held_queue;
+    int     flowing_queue;
+    longint held_before;
+    longint flowing_before;
+    bit     held_select;
+    longint held_head;
+    longint flowing_head;
+    int     run;
+    held_queue    = held_output == HOST ? 26 : 28;
+    flowing_queue = held_queue + 1;
+    held_select   = held_output == HOST ? !bits[0] : bits[0];
+    set_map_ready(bits);
+    held_before    = departed_of_queue[held_queue];
+    flowing_before = departed_of_queue[flowing_queue];
+    held_head      = observed_head[held_queue];
+    flowing_head   = observed_head[flowing_queue];
+    #(period_ns * 0.25);
+    ready_mode[held_output] = READY_LOW;
+
+    // Fewer than a FIFO's depth wait, the other map's misses pass them
+    for (int i = 0; i < 6; i++)
+      send(i % PORTS, verdict(held_queue, held_head + i, REDIRECT, held_select, 8 + i % 8,
+                              64 + i, FATE_RELEASE));
+    for (int i = 0; i < 16; i++)
+      send(i % PORTS, verdict(flowing_queue, flowing_head + i, REDIRECT, !held_select,
+                              8 + i % 8, 80 + i, FATE_RELEASE));
+    repeat (200) @(posedge clk);
+    if (departed_of_queue[held_queue] != held_before)
+      fail($sformatf("output %0d held low, but %0d misses left on it", held_output,
+                     departed_of_queue[held_queue] - held_before));
+    if (departed_of_queue[flowing_queue] - flowing_before != 16)
+      fail($sformatf("output %0d held low with 6 words: %0d of 16 misses of the other map left", held_output,
+                     departed_of_queue[flowing_queue] - flowing_before));
+
+    // Then the FIFO fills while both maps' misses are released
+    for (int i = 6; i < 16; i++) begin
+      send(i % PORTS, verdict(held_queue, held_head + i, REDIRECT, held_select, 8 + i % 8,
+                              64 + i, FATE_RELEASE));
+      send((i + 1) % PORTS, verdict(flowing_queue, flowing_head + i + 10, REDIRECT,
+                                    !held_select, 8 + i % 8, 80 + i, FATE_RELEASE));
+    end
+    repeat (200) @(posedge clk);
+    if (departed_of_queue[held_queue] != held_before)
+      fail($sformatf("output %0d held low, but %0d misses left on it", held_output,
+                     departed_of_queue[held_queue] - held_before));
+    #(period_ns * 0.25);
+    ready_mode[held_output] = READY_HIGH;
+    output_run(held_output, run);
+    if (run < OUTPUT_DEPTH)
+      fail($sformatf("output %0d: %0d words back to back after ready rose, %0d in a full FIFO",
+                     held_output, run, OUTPUT_DEPTH));
+    wait_quiet();
+  endtask
+
+  task automatic test_ready_misses();
+    int              keys [4]    = '{3, 9, 13, 200};
+    int              lengths [4] = '{0, 65535, 1500, 61};
+    logic [1:0]      phases [5]  = '{2'b00, 2'b10, 2'b01, 2'b11, 2'b00};
+    int              queue;
+    int              tag;
+    int              ready_maps;
+    longint          accepted_start;
+    longint          departed_start;
+    longint          start;
+    longint          moved;
+    int              figure;
+    longint unsigned freed = 0;
+    longint unsigned passed = 0;
+    setup_maps();
+
+    // Each pair of bits with one redirect in the block at a time: a hit, an
+    // invalid entry with target bits, a zero entry and a swept entry
+    for (int bits = 0; bits < 4; bits++) begin
+      queue      = 21 + bits;
+      tag        = 0;
+      ready_maps = bits % 2 + bits / 2;
+      set_map_ready(2'(bits));
+      read_expect(ADDR_MAP_READY, bits);
+      for (int select = 0; select < 2; select++) begin
+        foreach (keys[k]) begin
+          send(tag % PORTS, verdict(queue, tag, REDIRECT, select, keys[k], lengths[k], FATE_RELEASE));
+          tag++;
+          wait_quiet(200);
+        end
+      end
+      read_expect(ADDR_PACKETS + 16'((queue * 4 + CLASS_PASS) * 8), 3 * ready_maps);
+      read_expect(ADDR_BYTES + 16'((queue * 4 + CLASS_PASS) * 8), 67096 * ready_maps);
+      read_expect(ADDR_PACKETS + 16'((queue * 4 + CLASS_DROP) * 8), 3 * (2 - ready_maps));
+      read_expect(ADDR_BYTES + 16'((queue * 4 + CLASS_DROP) * 8), 67096 * (2 - ready_maps));
+      read_expect(ADDR_PACKETS + 16'((queue * 4 + CLASS_REDIRECT) * 8), 2);
+      check_counters(queue);
+    end
+
+    // host_ready low while misses of a ready map are released, and buffer
+    // free low while misses of the other map are
+    held_output_misses(HOST, 2'b01);
+    held_output_misses(HOST, 2'b10);
+    held_output_misses(FREE, 2'b01);
+    held_output_misses(FREE, 2'b10);
+    for (int q = 26; q < 30; q++)
+      check_counters(q);
+
+    // Sustained mixed traffic on all four ports at full rate, the bits
+    // written while it runs
+    mix_all();
+    gen_mix[MIX_DEVICE_MISS] = 12;
+    gen_mix[MIX_CPU_MISS]    = 12;
+    set_ready_all(READY_HIGH, 100);
+    for (int q = 0; q < queue_count; q++)
+      gen_next[q] = observed_head[q];
+    start_random('1, 16);
+    repeat (600) @(posedge clk);
+    foreach (phases[p]) begin
+      set_map_ready(phases[p]);
+      start          = cycle;
+      accepted_start = accepted_count;
+      departed_start = departed_count;
+      repeat (1500) @(posedge clk);
+      moved = accepted_count - accepted_start;
+      if (departed_count - departed_start < moved)
+        moved = departed_count - departed_start;
+      figure = int'(1000 * moved / (cycle - start));
+      note($sformatf("bits %02b in traffic: %0d verdicts per 1000 cycles", phases[p], figure));
+      if (figure < 900)
+        fail($sformatf("bits %02b in traffic: %0d verdicts per 1000 cycles, below 900", phases[p], figure));
+    end
+    stop_traffic();
+    wait_quiet();
+    for (int q = 0; q < queue_count; q++) begin
+      freed  += shadow_packets[q * 4 + CLASS_DROP];
+      passed += shadow_packets[q * 4 + CLASS_PASS];
+    end
+    note($sformatf("drop class %0d packets, pass class %0d", freed, passed));
+    for (int q = 0; q < queue_count; q += 3)
+      check_counters(q);
+  endtask
+
+  // ==========================================================================
+  // Test: ready bits written while misses of their map are in flight
+  // ==========================================================================
+  // Each step sends the head of a queue at one offset from the start of a
+  // write of the bits, with two misses stored behind it and a miss of
+  // another queue beside it, all on the map whose bit changes. These may
+  // take either rule. Two misses stored behind a head sent after the
+  // acknowledge, and the tags sent after it, must take the new rule; a miss
+  // on the other map and a hit take their own.
+  task automatic ready_race_step(bit select, logic [1:0] bits, int offset, int queue,
+                                 output int seen_old, output int seen_new, output longint start_offset);
+    longint head;
+    longint base;
+    longint old_before;
+    longint new_before;
+    longint settled_before;
+    int     neighbour;
+    int     other_map;
+    int     late;
+    head           = observed_head[queue];
+    neighbour      = (queue + 11) % QUEUES;
+    other_map      = (queue + 22) % QUEUES;
+    late           = (queue + 5) % QUEUES;
+    old_before     = race_old_count;
+    new_before     = race_new_count;
+    settled_before = ready_settled_count;
+
+    // Stored misses
+    send(1, verdict(queue, head + 2, REDIRECT, select, 9, 66, FATE_RELEASE));
+    send(1, verdict(queue, head + 1, REDIRECT, select, 12, 65, FATE_RELEASE));
+    send(2, verdict(late, observed_head[late] + 2, REDIRECT, select, 10, 72, FATE_RELEASE));
+    send(2, verdict(late, observed_head[late] + 1, REDIRECT, select, 15, 71, FATE_RELEASE));
+    repeat (8) @(posedge clk);
+
+    // The access starts one drive delay after the next pclk edge
+    @(posedge pclk);
+    base = cycle + longint'((2.0 * PCLK_HALF_NS + APB_DRIVE_DELAY) / period_ns);
+    send(0, verdict(queue, head, REDIRECT, select, 8, 64, FATE_RELEASE), base + offset);
+    send(2, verdict(neighbour, observed_head[neighbour], REDIRECT, select, 14, 64, FATE_RELEASE),
+         base + offset);
+    send(3, verdict(other_map, observed_head[other_map], REDIRECT, !select, 8, 64, FATE_RELEASE),
+         base + offset);
+    send(3, verdict(other_map, observed_head[other_map] + 1, REDIRECT, select, 3, 64, FATE_RELEASE),
+         base + offset);
+    set_map_ready(bits);
+    start_offset = base + offset - apb_start_cycle;
+
+    // Tags after the acknowledge
+    send(0, verdict(queue, head + 3, REDIRECT, select, 8, 67, FATE_RELEASE));
+    send(1, verdict(late, observed_head[late], REDIRECT, select, 11, 70, FATE_RELEASE));
+    wait_quiet();
+    if (ready_settled_count - settled_before < 2)
+      fail($sformatf("bench: queue %0d, misses behind a head sent after the acknowledge were not held to the new rule",
+                     late));
+    seen_old = int'(race_old_count - old_before);
+    seen_new = int'(race_new_count - new_before + ready_settled_count - settled_before) - 2;
+    if (seen_old + seen_new != 4)
+      fail($sformatf("bench: %0d misses raced with the write, expected 4", seen_old + seen_new));
+    read_expect(ADDR_MAP_READY, 32'(bits));
+  endtask
+
+  // Two writes queued together, so that the second starts in the pclk cycle
+  // after the first completes
+  task automatic write_pair(logic [15:0] first_address, logic [31:0] first_value,
+                            logic [15:0] second_address, logic [31:0] second_value);
+    int id;
+    apb_next_id++;
+    apb_requests.push_back('{1, first_address, first_value, 0, 1, first_value, 0, apb_next_id});
+    apb_next_id++;
+    id = apb_next_id;
+    apb_requests.push_back('{1, second_address, second_value, 0, 1, second_value, 0, id});
+    -> apb_kick;
+    wait (apb_done_id == id);
+  endtask
+
+  // A write that makes key 13 valid and a write that sets its map's ready
+  // bit, back to back in either order, with misses on key 13 and on key 14,
+  // which stays invalid, in flight. Each miss takes a rule in force while it
+  // was in the block, and the tags after both acknowledges the final one.
+  task automatic map_and_ready_step(bit select, bit ready_first, int offset, int queue);
+    longint      head;
+    longint      other_head;
+    longint      base;
+    int          other;
+    logic [15:0] entry_address;
+    logic [31:0] entry_value;
+    logic [1:0]  bits;
+    other         = (queue + 16) % QUEUES;
+    head          = observed_head[queue];
+    other_head    = observed_head[other];
+    entry_address = (select ? ADDR_CPU_MAP : ADDR_DEVICE_MAP) + 16'(13 * 4);
+    entry_value   = 32'h8000_0000 | (32'(offset) << 16) | (32'h0D00 + 32'(offset));
+    bits          = ready_bits;
+    bits[select]  = 1'b1;
+
+    // Stored misses
+    send(1, verdict(queue, head + 1, REDIRECT, select, 13, 81, FATE_RELEASE));
+    send(1, verdict(queue, head + 2, REDIRECT, select, 13, 82, FATE_RELEASE));
+    send(2, verdict(other, other_head + 1, REDIRECT, select, 14, 91, FATE_RELEASE));
+    send(2, verdict(other, other_head + 2, REDIRECT, select, 14, 92, FATE_RELEASE));
+    repeat (8) @(posedge clk);
+
+    // Heads at one offset from the start of the first write
+    @(posedge pclk);
+    base = cycle + longint'((2.0 * PCLK_HALF_NS + APB_DRIVE_DELAY) / period_ns);
+    send(0, verdict(queue, head, REDIRECT, select, 13, 80, FATE_RELEASE), base + offset);
+    send(3, verdict(other, other_head, REDIRECT, select, 14, 90, FATE_RELEASE), base + offset);
+    if (ready_first)
+      write_pair(ADDR_MAP_READY, 32'(bits), entry_address, entry_value);
+    else
+      write_pair(entry_address, entry_value, ADDR_MAP_READY, 32'(bits));
+
+    // Tags after both acknowledges
+    send(0, verdict(queue, head + 3, REDIRECT, select, 13, 83, FATE_RELEASE));
+    send(3, verdict(other, other_head + 3, REDIRECT, select, 14, 93, FATE_RELEASE));
+    wait_quiet();
+
+    // Entry invalid and bit clear again
+    map_write(select, 13, 32'h0000_0000);
+    bits[select] = 1'b0;
+    set_map_ready(bits);
+  endtask
+
+  task automatic test_ready_race();
+    localparam int OFFSETS = 40;
+    int          step = 0;
+    int          seen_old;
+    int          seen_new;
+    longint      start_offset;
+    longint      first_offset;
+    longint      old_total;
+    longint      new_total;
+    logic [1:0]  bits;
+    string       outcomes [2];
+    string       map_name;
+    int          classes [2] = '{CLASS_DROP, CLASS_PASS};
+    setup_maps();
+
+    for (int select = 0; select < 2; select++) begin
+      // The other map's bit is held set while the device bit steps, and
+      // clear while the CPU bit does
+      bits = select ? 2'b00 : 2'b10;
+      set_map_ready(bits);
+      outcomes[0] = "";
+      outcomes[1] = "";
+      old_total   = 0;
+      new_total   = 0;
+      map_name    = select ? "CPU" : "device";
+
+      // Set, then clear
+      for (int offset = 0; offset < OFFSETS; offset++) begin
+        for (int set = 1; set >= 0; set--) begin
+          bits[select] = 1'(set);
+          ready_race_step(select, bits, offset, step % QUEUES, seen_old, seen_new, start_offset);
+          if (offset == 0)
+            first_offset = start_offset;
+          old_total += seen_old;
+          new_total += seen_new;
+          outcomes[set] = {outcomes[set], seen_new == 0 ? "o" : seen_old == 0 ? "n" : "m"};
+          step++;
+        end
+      end
+      note($sformatf("%s map ready bit, head sent from %0d to %0d cycles after the write started",
+                     map_name, first_offset, start_offset));
+      note($sformatf("  set:   %s", outcomes[1]));
+      note($sformatf("  clear: %s", outcomes[0]));
+      note($sformatf("  racing misses: %0d took the old rule, %0d the new", old_total, new_total));
+      if (old_total == 0 || new_total == 0)
+        fail($sformatf("bench: the offsets did not reach both sides of the %s map's ready write", map_name));
+    end
+
+    // Map and ready writes back to back
+    old_total = race_old_count;
+    new_total = race_new_count;
+    for (int select = 0; select < 2; select++)
+      for (int ready_first = 0; ready_first < 2; ready_first++)
+        for (int offset = 0; offset < 80; offset += 4) begin
+          map_and_ready_step(select, ready_first, offset, step % QUEUES);
+          step++;
+        end
+    note($sformatf("map and ready writes back to back: racing misses took the old rule %0d times, the new %0d",
+                   race_old_count - old_total, race_new_count - new_total));
+
+    // Counts follow the rules seen
+    for (int queue = 0; queue < queue_count; queue++) begin
+      foreach (classes[i]) begin
+        read_expect(ADDR_PACKETS + 16'((queue * 4 + classes[i]) * 8), shadow_packets[queue * 4 + classes[i]][31:0]);
+        read_expect(ADDR_BYTES + 16'((queue * 4 + classes[i]) * 8), shadow_bytes[queue * 4 + classes[i]][31:0]);
+      end
+    end
+    for (int queue = 0; queue < queue_count; queue += 7)
+      check_counters(queue);
+  endtask
+
+  // ==========================================================================
   // Test selection
   // ==========================================================================
   // Each test runs in a process of its own, which keeps the simulator's
   // generated code for any one process small enough to compile quickly
-  localparam string TEST_NAMES [12] = '{"workload", "latency", "core_reset", "apb_reset",
+  localparam string TEST_NAMES [16] = '{"workload", "latency", "core_reset", "apb_reset",
                                          "backpressure", "window", "duplicates", "bank_conflict",
-                                         "counters", "flush", "registers", "map_race"};
+                                         "counters", "flush", "registers", "map_race",
+                                         "ready_register", "ready_reset", "ready_misses", "ready_race"};
 
   int test_selected = -1;
   bit test_done     = 0;
@@ -2723,6 +3384,42 @@
   initial begin wait (test_selected == 9);  test_flush();         test_done = 1; end
   initial begin wait (test_selected == 10); test_registers();     test_done = 1; end
   initial begin wait (test_selected == 11); test_map_race();      test_done = 1; end
+  initial begin wait (test_selected == 12); test_ready_register(); test_done = 1; end
+  initial begin wait (test_selected == 13); test_ready_reset();   test_done = 1; end
+  initial begin wait (test_selected == 14); test_ready_misses();  test_done = 1; end
+  initial begin wait (test_selected == 15); test_ready_race();    test_done = 1; end
+
+  // A run may name several tests, separated by commas. Each after the first
+  // starts from a core reset with the bench's settings at their defaults.
+  task automatic next_test_start();
+    stop_traffic();
+    background_stop = 1;
+    set_ready_all(READY_HIGH, 100);
+    wait_quiet();
+    idle_percent = 0;
+    swap_percent = 0;
+    gen_length   = -1;
+    gen_limit    = 0;
+    gen_sent     = 0;
+    mix_all();
+    core_reset_assert();
+    repeat (30) @(posedge clk);
+    core_reset_release();
+    wait_ready();
+    departure_cycle.delete();
+    latency_of.delete();
+  endtask
+
+  function automatic void split_names(string text, output string names [$]);
+    int start = 0;
+    names.delete();
+    for (int i = 0; i <= text.len(); i++) begin
+      if (i == text.len() || text.getc(i) == ",") begin
+        names.push_back(text.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+  endfunction
 
   // ==========================================================================
   // Main
@@ -2730,6 +3427,9 @@
   initial begin
     string  period_text;
     longint limit_ns;
+    string  names [$];
+    int     index;
+    bit     chosen [int];
 
     if ($value$plusargs("test=%s", test_name))
       ;
@@ -2780,13 +3480,25 @@
 
     note($sformatf("test %s, clk period %0.3f ns, seed %0d", test_name, period_ns, seed));
     bring_up();
-    foreach (TEST_NAMES[i])
-      if (test_name == TEST_NAMES[i])
-        test_selected = i;
-    if (test_selected < 0)
-      fail($sformatf("unknown test %s", test_name));
-    else
+    split_names(test_name, names);
+    foreach (names[n]) begin
+      index = -1;
+      foreach (TEST_NAMES[i])
+        if (names[n] == TEST_NAMES[i])
+          index = i;
+      if (index < 0 || chosen.exists(index)) begin
+        fail($sformatf("unknown or repeated test %s", names[n]));
+        break;
+      end
+      chosen[index] = 1;
+      if (n > 0) begin
+        next_test_start();
+        note($sformatf("test %s", names[n]));
+      end
+      test_done     = 0;
+      test_selected = index;
       wait (test_done);
+    end
 
     wait_quiet();
     if (missing_records(1) != 0)

Release 1.5, map ready bits: a register MAP_READY at 0x000C of the
register page (bit 0 device map, bit 1 CPU map, bits 31:2 read 0 and are
ignored on write), cleared by a core reset and kept through presetn alone,
written and read as QUEUE_ENABLE is, refused with PSLVERR while the core is
in reset or in its sweep. In the decide stage a released REDIRECT whose map
entry is invalid leaves on host receive as a PASS, counted as pass, only when
the ready bit of its map is set; with the bit clear it leaves on buffer free
and counts as drop, as in release 1.0. The patch applies to release 1.3's
sources, which release 1.4 lays out.

diff -ru a/rtl/action_dispatch.sv b/rtl/action_dispatch.sv
--- a/rtl/action_dispatch.sv
+++ b/rtl/action_dispatch.sv
@@ -21,6 +21,9 @@ module action_dispatch (
   input  logic        map_entry_valid,
   input  logic [15:0] map_entry_target,
 
+  // Map ready bits: bit 0 device map, bit 1 CPU map
+  input  logic [1:0]  map_ready,
+
   // Release credit
   input  logic        output_slot_granted,
   output logic        release_credit,
@@ -81,6 +84,9 @@ module action_dispatch (
 
   logic        redirect_hit;
   logic        redirect_miss;
+  logic        redirect_ready;
+  logic        miss_to_host;
+  logic        miss_to_free;
   logic        write_free;
   logic        write_host;
   logic        write_tx;
@@ -146,8 +152,15 @@ module action_dispatch (
   assign redirect_miss = decide_redirect && !map_entry_valid;
 
   // A redirect whose map entry is invalid leaves on host receive as a PASS
-  assign write_free = decide_free;
-  assign write_host = decide_host || redirect_miss;
+  // when the ready bit of its map is set, and on buffer free as a drop when
+  // it is clear (release 1.5). The ready bit joins the registered redirect
+  // flag, ahead of the map entry's valid bit.
+  assign redirect_ready = decide_redirect && (decide_map_select ? map_ready[1] : map_ready[0]);
+  assign miss_to_host   = redirect_ready && !map_entry_valid;
+  assign miss_to_free   = redirect_miss && !miss_to_host;
+
+  assign write_free = decide_free || miss_to_free;
+  assign write_host = decide_host || miss_to_host;
   assign write_tx   = decide_transmit || (redirect_hit && !decide_map_select);
   assign write_cpu  = redirect_hit && decide_map_select;
 
@@ -155,7 +168,7 @@ module action_dispatch (
 
   // Class 0 drop, 1 pass, 2 transmit, 3 redirect
   assign update_class[1] = decide_transmit || redirect_hit;
-  assign update_class[0] = decide_host || redirect_hit || redirect_miss;
+  assign update_class[0] = decide_host || redirect_hit || miss_to_host;
 
   assign update_valid  = decide_counted;
   assign update_index  = {decide_queue, update_class};
diff -ru a/rtl/apb_registers.sv b/rtl/apb_registers.sv
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -49,6 +49,7 @@ module apb_registers #(
 
   // Registers shared with the reorder tracker
   output logic [31:0] queue_enable,
+  output logic [1:0]  map_ready,
   output logic        head_write_valid,
   output logic [4:0]  head_write_queue,
   output logic [15:0] head_write_value,
@@ -104,6 +105,7 @@ module apb_registers #(
   logic        is_id;
   logic        is_config;
   logic        is_status;
+  logic        is_map_ready;
   logic        is_queue_enable;
   logic        is_head_write;
   logic        is_head;
@@ -260,6 +262,7 @@ module apb_registers #(
   assign is_id           = register_page && access_address[11:2] == 10'h000;
   assign is_config       = register_page && access_address[11:2] == 10'h001;
   assign is_status       = register_page && access_address[11:2] == 10'h002;
+  assign is_map_ready    = register_page && access_address[11:2] == 10'h003;
   assign is_queue_enable = register_page && access_address[11:2] == 10'h004;
   assign is_head_write   = register_page && access_address[11:2] == 10'h005;
   assign is_head         = register_page && access_address[11:7] == 5'b00010;
@@ -278,9 +281,9 @@ module apb_registers #(
   assign access_counter_index = access_address[9:3];
   assign status_queue         = access_address[6:2];
 
-  assign mapped   = is_id || is_config || is_status || is_queue_enable || is_head_write
-                 || is_head || is_discards || access_map || access_counter;
-  assign writable = is_queue_enable || is_head_write || access_map;
+  assign mapped   = is_id || is_config || is_status || is_map_ready || is_queue_enable
+                 || is_head_write || is_head || is_discards || access_map || access_counter;
+  assign writable = is_map_ready || is_queue_enable || is_head_write || access_map;
 
   assign head_write_accepted = !queue_enable[access_write_data[20:16]] && !flush_busy;
 
@@ -302,6 +305,8 @@ module apb_registers #(
       register_data = CONFIG_VALUE;
     end else if (is_status) begin
       register_data = {30'd0, flush_busy, core_ready};
+    end else if (is_map_ready) begin
+      register_data = {30'd0, map_ready};
     end else if (is_queue_enable) begin
       register_data = queue_enable;
     end else if (is_head) begin
@@ -401,6 +406,17 @@ module apb_registers #(
     end
   end
 
+  // Map ready bits (release 1.5): bit 0 device map, bit 1 CPU map. Cleared
+  // by a core reset only, so presetn alone keeps them. Bits 31:2 of a write
+  // are ignored.
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      map_ready <= 2'b00;
+    end else if (register_write && is_map_ready) begin
+      map_ready <= access_write_data[1:0];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (core_reset) begin
       head_write_valid <= 1'b0;
diff -ru a/rtl/verdict_engine.sv b/rtl/verdict_engine.sv
--- a/rtl/verdict_engine.sv
+++ b/rtl/verdict_engine.sv
@@ -129,6 +129,7 @@ module verdict_engine #(
   logic                    apb_slot_grant;
 
   logic [31:0]             queue_enable;
+  logic [1:0]              map_ready;
   logic                    head_write_valid;
   logic [4:0]              head_write_queue;
   logic [15:0]             head_write_value;
@@ -331,6 +332,7 @@ module verdict_engine #(
     .record_length       (record_length),
     .map_entry_valid     (map_entry[31]),
     .map_entry_target    (map_entry[15:0]),
+    .map_ready           (map_ready),
     .output_slot_granted (output_slot_granted),
     .release_credit      (release_credit),
     .update_valid        (update_valid),
@@ -409,6 +411,7 @@ module verdict_engine #(
     .counter_read_done    (counter_read_done),
     .counter_read_data    (counter_read_data),
     .queue_enable         (queue_enable),
+    .map_ready            (map_ready),
     .head_write_valid     (head_write_valid),
     .head_write_queue     (head_write_queue),
     .head_write_value     (head_write_value),

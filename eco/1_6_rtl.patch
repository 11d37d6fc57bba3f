# ----------------------------------------------------------------------------
# 1_6_rtl.patch  Release 1.6: APB bridge and flush repair
# ----------------------------------------------------------------------------

APB bridge (rtl/apb_registers.sv): an edge that finds PSEL or PENABLE low
while an access waits for the core marks the access abandoned. Its
acknowledge, when it arrives, ends the wait without raising PREADY or
PSLVERR, and the master's next access is taken only after it, with its own
response. This covers a presetn pulse of any width, one that spans no pclk
edge included.

Flush (rtl/reorder_tracker.sv, rtl/intake.sv, rtl/verdict_engine.sv): the
clear stage takes releases only, so the bits of records that a flush
releases stay set and a copy of one is a duplicate until the head loads;
the head load clears the queue's row. The check stage no longer treats the
flushed slot as cleared, and the flush grant and slot leave the intake's
ports.

--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -75,6 +75,8 @@
   logic        bridge_reset_stretched;
   logic        request;
   logic        waiting;
+  logic        abandoned;
+  logic        access_dropped;
   logic        access_wanted;
   logic [1:0]  select_history;
   logic        access_start;
@@ -157,11 +159,19 @@
   assign access_start     = access_wanted && apb_penable && select_history == 2'b11;
   assign response_arrived = waiting && acknowledge_synced == request;
 
+  // APB holds PSEL and PENABLE high until PREADY, so an edge that finds
+  // either low while an access waits shows that a presetn pulse made the
+  // master abandon it, whether or not the pulse spanned a pclk edge. The
+  // abandoned access still waits for its acknowledge, which raises no
+  // PREADY, and the master's next access is taken only after it.
+  assign access_dropped   = waiting && !abandoned && !(apb_psel && apb_penable);
+
   always_ff @(posedge pclk) begin
     if (apb_reset) begin
       select_history <= '0;
       request        <= 1'b0;
       waiting        <= 1'b0;
+      abandoned      <= 1'b0;
       apb_pready     <= 1'b0;
       apb_pslverr    <= 1'b0;
     end else begin
@@ -172,8 +182,9 @@
       end else if (response_arrived) begin
         waiting <= 1'b0;
       end
-      apb_pready  <= response_arrived;
-      apb_pslverr <= response_arrived && response_error;
+      abandoned   <= (abandoned || access_dropped) && !response_arrived;
+      apb_pready  <= response_arrived && !abandoned && !access_dropped;
+      apb_pslverr <= response_arrived && !abandoned && !access_dropped && response_error;
     end
   end
 
--- a/rtl/intake.sv
+++ b/rtl/intake.sv
@@ -26,9 +26,7 @@
 
   // Release granted in the previous cycle
   input  logic                    granted_release,
-  input  logic                    granted_flush,
   input  logic [4:0]              granted_queue,
-  input  logic [SLOT_BITS-1:0]    granted_flush_slot,
 
   // Check stage
   output logic                    check_valid,
@@ -98,7 +96,6 @@
   logic [SLOT_BITS-1:0]    check_slot;
 
   logic                    released_here;
-  logic                    flushed_here;
   logic                    slot_cleared;
   logic                    slot_valid;
   logic                    in_flight;
@@ -297,10 +294,11 @@
   // Window and duplicate check
   // --------------------------------------------------------------------------
 
-  // A release granted while this verdict was arbitrated has moved the head and cleared its slot
+  // A release granted while this verdict was arbitrated has moved the head
+  // and cleared its slot. A flush clears no slot, so a copy of a record that
+  // it has released finds its bit set and is a duplicate.
   assign released_here = granted_release && (granted_queue == check_queue);
-  assign flushed_here  = granted_flush && (granted_queue == check_queue) && (granted_flush_slot == check_slot);
-  assign slot_cleared  = (released_here && (check_head[SLOT_BITS-1:0] == check_slot)) || flushed_here;
+  assign slot_cleared  = released_here && (check_head[SLOT_BITS-1:0] == check_slot);
   assign slot_valid    = check_row[check_slot] && !slot_cleared;
 
   // The verdict one place ahead is now in the write stage and shows whether it was accepted
--- a/rtl/reorder_tracker.sv
+++ b/rtl/reorder_tracker.sv
@@ -20,9 +20,7 @@
   input  logic                    check_valid,
   input  logic [7:0]              check_bank,
   output logic                    granted_release,
-  output logic                    granted_flush,
   output logic [4:0]              granted_queue,
-  output logic [SLOT_BITS-1:0]    granted_flush_slot,
   output logic [31:0]             flushing_queues,
 
   // Write stage
@@ -126,6 +124,8 @@
   logic                    flush_release;
 
   logic                    granted_valid;
+  logic                    granted_flush;
+  logic [SLOT_BITS-1:0]    granted_flush_slot;
   logic [1:0]              granted_kind;
   logic [SLOT_BITS-1:0]    granted_offset;
   logic [31:0]             granted_handle;
@@ -297,12 +297,15 @@
   // Clear stage
   // --------------------------------------------------------------------------
 
-  // Released bits clear one cycle after the read address is registered, off the grant path
+  // Released bits clear one cycle after the read address is registered, off
+  // the grant path. A flush leaves the bits of the records that it releases
+  // set, so that a copy of one still reads as a duplicate while the old head
+  // stands; the queue's row clears when the flush loads the new head.
   always_ff @(posedge clk) begin
     if (core_reset) begin
       clear_valid <= 1'b0;
     end else begin
-      clear_valid <= read_valid;
+      clear_valid <= granted_release;
     end
   end
 
@@ -333,14 +336,17 @@
 
     clock_gate u_row_gate (
       .clk         (clk),
-      .enable      (row_set || row_clear || core_reset),
+      .enable      (row_set || row_clear || head_load[q] || core_reset),
       .test_enable (scan_en),
       .gated_clk   (row_clk)
     );
 
-    // A set wins over a clear of the same bit, since a new tag may reuse the slot
+    // A set wins over a clear of the same bit, since a new tag may reuse the
+    // slot. A head load empties the row: the flush has released every record
+    // in it, and the queue, disabled, has taken no verdict since the flush
+    // began.
     always_ff @(posedge row_clk) begin
-      if (core_reset) begin
+      if (core_reset || head_load[q]) begin
         row_bits <= '0;
       end else begin
         row_bits <= (row_bits & ~row_clear_bits) | row_set_bits;
@@ -452,10 +458,11 @@
     end
   end
 
-  // Bits of the two releases still on their way to the flops read as clear
+  // Bits of the two releases still on their way to the flops read as clear.
+  // Flush reads clear no bit.
   always_comb begin
     lookup_pending = '0;
-    if (read_valid && lookup_select[granted_queue]) begin
+    if (granted_release && lookup_select[granted_queue]) begin
       lookup_pending = lookup_pending | token_decode;
     end
     if (clear_valid && lookup_select[clear_queue]) begin
--- a/rtl/verdict_engine.sv
+++ b/rtl/verdict_engine.sv
@@ -87,9 +87,7 @@
   logic                    check_valid;
   logic [7:0]              check_bank;
   logic                    granted_release;
-  logic                    granted_flush;
   logic [4:0]              granted_queue;
-  logic [SLOT_BITS-1:0]    granted_flush_slot;
   logic [31:0]             flushing_queues;
 
   logic                    write_valid;
@@ -198,9 +196,7 @@
     .lookup_row         (lookup_row),
     .lookup_head        (lookup_head),
     .granted_release    (granted_release),
-    .granted_flush      (granted_flush),
     .granted_queue      (granted_queue),
-    .granted_flush_slot (granted_flush_slot),
     .check_valid        (check_valid),
     .check_bank         (check_bank),
     .write_valid        (write_valid),
@@ -231,9 +227,7 @@
     .check_valid         (check_valid),
     .check_bank          (check_bank),
     .granted_release     (granted_release),
-    .granted_flush       (granted_flush),
     .granted_queue       (granted_queue),
-    .granted_flush_slot  (granted_flush_slot),
     .flushing_queues     (flushing_queues),
     .write_valid         (write_valid),
     .write_queue         (write_queue),

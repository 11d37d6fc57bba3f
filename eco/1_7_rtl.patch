Release 1.7, the repair on release 1.6 of a late verdict stored against the
old head in the cycle in which a flush loads the new head: the check stage
takes the queue's enable and flush bits in the arbitrate stage, with the row
and the head, so that it classifies each verdict by the state of one cycle.
A verdict arbitrated while its queue flushes, in the cycle of the head load
too, counts as disabled. Applied to the copy of release 1.6's sources that
make hl-source writes; nothing else changes.

--- a/rtl/intake.sv
+++ b/rtl/intake.sv
@@ -90,6 +90,7 @@
   logic [15:0]             check_head;
   logic                    check_match_check;
   logic                    check_match_write;
+  logic                    check_enabled;
   logic                    check_clk;
   logic [4:0]              check_queue;
   logic [15:0]             check_tag;
@@ -277,6 +278,10 @@
     .gated_clk   (check_clk)
   );
 
+  // The queue's enable and flush bits are taken with its row and head, so that
+  // the check classifies the verdict by the state of the arbitrate cycle alone.
+  // A verdict arbitrated while its queue flushes, in the cycle of the head load
+  // too, counts as disabled.
   always_ff @(posedge check_clk) begin
     check_word        <= arbitrate_word;
     check_row         <= lookup_row;
@@ -284,6 +289,7 @@
     check_bank        <= arbitrate_bank;
     check_match_check <= arbitrate_match_check;
     check_match_write <= arbitrate_match_write;
+    check_enabled     <= |(lookup_select & queue_enable & ~flushing_queues);
   end
 
   assign check_queue = check_word[4:0];
@@ -308,7 +314,7 @@
   assign behind    = distance[15];
   assign in_window = (distance < 16'(WINDOW_DEPTH));
   assign duplicate = behind || (in_window && (slot_valid || in_flight));
-  assign enabled   = queue_enable[check_queue] && !flushing_queues[check_queue];
+  assign enabled   = check_enabled;
   assign accept    = in_window && !duplicate && enabled;
 
   // --------------------------------------------------------------------------

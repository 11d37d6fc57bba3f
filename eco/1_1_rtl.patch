# ----------------------------------------------------------------------------
# 1_1_rtl.patch  Release 1.1: redirect misses to host receive
# ----------------------------------------------------------------------------

--- a/rtl/action_dispatch.sv
+++ b/rtl/action_dispatch.sv
@@ -80,6 +80,7 @@
   logic [15:0] decide_length;
 
   logic        redirect_hit;
+  logic        redirect_miss;
   logic        write_free;
   logic        write_host;
   logic        write_tx;
@@ -141,10 +142,12 @@
   // ------------------------------------------------------------------------
   // Decide stage: map entry in, output and class out
   // ------------------------------------------------------------------------
-  assign redirect_hit = decide_redirect && map_entry_valid;
+  assign redirect_hit  = decide_redirect && map_entry_valid;
+  assign redirect_miss = decide_redirect && !map_entry_valid;
 
-  assign write_free = decide_free || (decide_redirect && !map_entry_valid);
-  assign write_host = decide_host;
+  // A redirect whose map entry is invalid leaves on host receive as a PASS
+  assign write_free = decide_free;
+  assign write_host = decide_host || redirect_miss;
   assign write_tx   = decide_transmit || (redirect_hit && !decide_map_select);
   assign write_cpu  = redirect_hit && decide_map_select;
 
@@ -152,7 +155,7 @@
 
   // Class 0 drop, 1 pass, 2 transmit, 3 redirect
   assign update_class[1] = decide_transmit || redirect_hit;
-  assign update_class[0] = decide_host || redirect_hit;
+  assign update_class[0] = decide_host || redirect_hit || redirect_miss;
 
   assign update_valid  = decide_counted;
   assign update_index  = {decide_queue, update_class};

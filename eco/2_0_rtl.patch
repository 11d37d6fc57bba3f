Release 2.0, the derivative with a 32-entry window: the top's window depth
is 32. Applied to the copy of release 1.1's RTL that make eco-source writes;
nothing else changes.

--- a/rtl/verdict_engine.sv
+++ b/rtl/verdict_engine.sv
@@ -3,7 +3,7 @@
 // ----------------------------------------------------------------------------
 
 module verdict_engine #(
-  parameter  int WINDOW_DEPTH = 64,
+  parameter  int WINDOW_DEPTH = 32,
   localparam int SLOT_BITS    = (WINDOW_DEPTH == 64) ? 6 : 5,
   localparam int ROW_BITS     = SLOT_BITS + 2
 ) (

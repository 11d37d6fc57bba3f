Release 1.3, the low-power drop-in with gated macro clocks: each of the
fourteen macro clock pins gets a clock gate of its own (macro_clock_gate,
the kit's ICGx5), enabled exactly when that macro port acts. The record
banks are gated by their registered chip enable, the maps by their own
enables, and the counters' read and write clocks by their read and write
enables. scan_en is the gates' test enable. Applied to the copy of release
1.1's RTL that make eco-source writes; nothing else changes.

--- a/rtl/counter_memory.sv
+++ b/rtl/counter_memory.sv
@@ -4,6 +4,7 @@
 
 module counter_memory (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        read_enable,
   input  logic [6:0]  read_address,
   output logic [63:0] read_data,
@@ -12,13 +13,33 @@
   input  logic [63:0] write_data
 );
 
+  // Each port is clocked only in cycles in which it is enabled; on any other
+  // edge it would change neither contents nor read data. In shift,
+  // test_enable opens both gates.
+  logic read_clk;
+  logic write_clk;
+
+  macro_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_enable),
+    .test_enable (test_enable),
+    .gated_clk   (read_clk)
+  );
+
+  macro_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_enable),
+    .test_enable (test_enable),
+    .gated_clk   (write_clk)
+  );
+
   // Whole words only, so every mask bit is set
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
--- a/rtl/macro_clock_gate.sv
+++ b/rtl/macro_clock_gate.sv
@@ -0,0 +1,25 @@
+// ----------------------------------------------------------------------------
+// macro_clock_gate.sv  Clock gate in front of one macro clock pin
+// ----------------------------------------------------------------------------
+
+module macro_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic test_enable,
+  output logic gated_clk
+);
+
+  // A macro clock pin loads about 25 fF, which clock_gate's ICGx1 drives far
+  // too slowly. The kit's DC gates are stronger still, but their M2 pins
+  // lie too close to the M2 rails for the legalizer, so this is the
+  // strongest gate that can be placed. It is kept from resizing like the
+  // block's other gates, and the tree stage places it beside its macro's
+  // pin in low Vt.
+  ICGx5_ASAP7_75t_R u_icg (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (test_enable),
+    .GCLK (gated_clk)
+  );
+
+endmodule
--- a/rtl/map_lookup.sv
+++ b/rtl/map_lookup.sv
@@ -5,6 +5,7 @@
 module map_lookup (
   input  logic        clk,
   input  logic        core_reset,
+  input  logic        scan_en,
 
   // Record stage
   input  logic        record_valid,
@@ -77,6 +78,7 @@
   // ------------------------------------------------------------------------
   map_memory u_device_map (
     .clk          (clk),
+    .test_enable  (scan_en),
     .enable       (device_enable),
     .write_enable (write_enable),
     .address      (address),
@@ -86,6 +88,7 @@
 
   map_memory u_cpu_map (
     .clk          (clk),
+    .test_enable  (scan_en),
     .enable       (cpu_enable),
     .write_enable (write_enable),
     .address      (address),
--- a/rtl/map_memory.sv
+++ b/rtl/map_memory.sv
@@ -4,6 +4,7 @@
 
 module map_memory (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        enable,
   input  logic        write_enable,
   input  logic [7:0]  address,
@@ -11,8 +12,20 @@
   output logic [31:0] read_data
 );
 
+  // The macro is clocked only in cycles in which it is enabled (lookups, table
+  // slots and the sweep); on any other edge it would do nothing. In shift,
+  // test_enable opens the gate.
+  logic macro_clk;
+
+  macro_clock_gate u_macro_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_256x32 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write_enable),
     .addr_in (address),
--- a/rtl/record_bank.sv
+++ b/rtl/record_bank.sv
@@ -7,6 +7,7 @@
   localparam int ROW_BITS     = (WINDOW_DEPTH == 64) ? 8 : 7
 ) (
   input  logic                clk,
+  input  logic                test_enable,
   input  logic                chip_enable,
   input  logic                write_enable,
   input  logic [ROW_BITS-1:0] address,
@@ -14,10 +15,22 @@
   output logic [63:0]         read_data
 );
 
+  // The macro is clocked only in cycles in which it is enabled, when it reads
+  // or writes; on any other edge it would change neither contents nor read
+  // data. In shift, test_enable opens the gate.
+  logic macro_clk;
+
+  macro_clock_gate u_macro_gate (
+    .clk         (clk),
+    .enable      (chip_enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   // 256 rows at a window of 64, 128 rows at 32
   if (WINDOW_DEPTH == 64) begin : g_rows_256
     fakeram_256x64 u_macro (
-      .clk     (clk),
+      .clk     (macro_clk),
       .ce_in   (chip_enable),
       .we_in   (write_enable),
       .addr_in (address),
@@ -26,7 +39,7 @@
     );
   end else begin : g_rows_128
     fakeram7_128x64 u_macro (
-      .clk     (clk),
+      .clk     (macro_clk),
       .ce_in   (chip_enable),
       .we_in   (write_enable),
       .addr_in (address),
--- a/rtl/record_store.sv
+++ b/rtl/record_store.sv
@@ -134,6 +134,7 @@
       .WINDOW_DEPTH (WINDOW_DEPTH)
     ) u_record_bank (
       .clk          (clk),
+      .test_enable  (scan_en),
       .chip_enable  (bank_enable[b]),
       .write_enable (bank_write[b]),
       .address      (bank_address[b]),
--- a/rtl/statistics.sv
+++ b/rtl/statistics.sv
@@ -127,6 +127,7 @@
 
   counter_memory u_packets (
     .clk           (clk),
+    .test_enable   (scan_en),
     .read_enable   (read_update || read_apb),
     .read_address  (read_index),
     .read_data     (packets_read),
@@ -137,6 +138,7 @@
 
   counter_memory u_bytes (
     .clk           (clk),
+    .test_enable   (scan_en),
     .read_enable   (read_update || read_apb),
     .read_address  (read_index),
     .read_data     (bytes_read),
--- a/rtl/verdict_engine.sv
+++ b/rtl/verdict_engine.sv
@@ -297,6 +297,7 @@
   map_lookup u_map_lookup (
     .clk               (clk),
     .core_reset        (core_reset),
+    .scan_en           (scan_en),
     .record_valid      (record_valid),
     .record_kind       (record_kind),
     .record_code       (record_code),

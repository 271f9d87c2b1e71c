--- a/rtl/sram_128x64.sv
+++ b/rtl/sram_128x64.sv
@@ -15,14 +15,24 @@
   logic           chip_enable;
   logic           macro_write;
   logic           read_pending;
+  logic           macro_clock;
   logic [63:0]    macro_data;
 
   // Macro enables, off during scan shift
   assign chip_enable = (read_enable | write_enable) & ~scan_en;
   assign macro_write = write_enable & ~scan_en;
 
+  // Macro clock, gated to the cycles that access the macro. The gate is open
+  // during scan shift, where the enables hold the macro idle.
+  clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (chip_enable),
+    .scan_en   (scan_en),
+    .gated_clk (macro_clock)
+  );
+
   fakeram7_128x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clock),
     .ce_in   (chip_enable),
     .we_in   (macro_write),
     .addr_in (address),
--- a/rtl/sram_256x128.sv
+++ b/rtl/sram_256x128.sv
@@ -15,14 +15,24 @@
   logic           chip_enable;
   logic           macro_write;
   logic           read_pending;
+  logic           macro_clock;
   logic [127:0]   macro_data;
 
   // Macro enables, off during scan shift
   assign chip_enable = (read_enable | write_enable) & ~scan_en;
   assign macro_write = write_enable & ~scan_en;
 
+  // Macro clock, gated to the cycles that access the macro. The gate is open
+  // during scan shift, where the enables hold the macro idle.
+  clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (chip_enable),
+    .scan_en   (scan_en),
+    .gated_clk (macro_clock)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clock),
     .ce_in   (chip_enable),
     .we_in   (macro_write),
     .addr_in (address),
--- a/rtl/sram_256x64.sv
+++ b/rtl/sram_256x64.sv
@@ -15,14 +15,24 @@
   logic           chip_enable;
   logic           macro_write;
   logic           read_pending;
+  logic           macro_clock;
   logic [63:0]    macro_data;
 
   // Macro enables, off during scan shift
   assign chip_enable = (read_enable | write_enable) & ~scan_en;
   assign macro_write = write_enable & ~scan_en;
 
+  // Macro clock, gated to the cycles that access the macro. The gate is open
+  // during scan shift, where the enables hold the macro idle.
+  clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (chip_enable),
+    .scan_en   (scan_en),
+    .gated_clk (macro_clock)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clock),
     .ce_in   (chip_enable),
     .we_in   (macro_write),
     .addr_in (address),

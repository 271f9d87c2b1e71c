--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -84,6 +84,7 @@
     .hclk          (hclk),
     .fabric_reset  (~hresetn_sync),
     .address_valid (address_valid),
+    .write         (data_phase_write),
     .hsize         (ahb_in_hsize),
     .data_phase    (data_phase),
     .hreadyout     (ahb_rsp_hreadyout),
@@ -297,7 +298,12 @@
 
   assign crossing_active_clk = rst_n_sync & ~fabric_reset_in_clk;
 
-  sync_2ff u_config_request_sync (
+  // The synchronizer and the acknowledge leave reset high, so the compute
+  // side takes a copy only after it has seen the request low. A request that
+  // was in flight when a reset fell is then never taken.
+  sync_2ff #(
+    .RESET_VALUE (1'b1)
+  ) u_config_request_sync (
     .clk      (clk),
     .rst_n    (crossing_active_clk),
     .async_in (config_request),
@@ -306,7 +312,7 @@
 
   always_ff @(posedge clk) begin
     if (!crossing_active_clk) begin
-      config_ack <= 1'b0;
+      config_ack <= 1'b1;
     end else begin
       config_ack <= config_request_clk;
     end
--- a/rtl/ahb_response.sv
+++ b/rtl/ahb_response.sv
@@ -6,6 +6,7 @@
   input  logic       hclk,
   input  logic       fabric_reset,
   input  logic       address_valid,
+  input  logic       write,
   input  logic [2:0] hsize,
   output logic       data_phase,
   output logic       hreadyout,
@@ -26,8 +27,9 @@
     error_second <= error_first;
   end
 
-  // Data phase
-  assign error_first = selected & refused;
+  // Data phase. A write whose data phase is under way when the reset asserts
+  // can no longer commit, so it ends in ERROR at once rather than OKAY.
+  assign error_first = selected & (refused | (fabric_reset & write));
   assign data_phase  = selected & ~refused;
   assign hreadyout   = ~error_first;
   assign hresp       = error_first | error_second;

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
@@ -297,9 +298,15 @@
 
   assign crossing_active_clk = rst_n_sync & ~fabric_reset_in_clk;
 
+  // The request synchronizer stays in reset until the status crossing has
+  // settled, 15 clk cycles after this side leaves reset. A request raised
+  // before a reset is dropped within one hclk cycle of it, so it is never
+  // taken again, while a fresh one is taken even if clk starts late.
+  logic config_request_sync_active;
+
   sync_2ff u_config_request_sync (
     .clk      (clk),
-    .rst_n    (crossing_active_clk),
+    .rst_n    (config_request_sync_active),
     .async_in (config_request),
     .sync_out (config_request_clk)
   );
@@ -353,6 +360,8 @@
 
   assign status_settled = (status_settle_count == 4'(STATUS_SETTLE_CYCLES));
 
+  assign config_request_sync_active = crossing_active_clk & status_settled;
+
   assign status_load = crossing_active_clk & status_settled
                      & ~status_loaded & ~status_request & ~status_ack_clk;
 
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

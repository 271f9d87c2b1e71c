diff -ru a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -179,6 +179,14 @@
   logic [31:0] read_value;
   logic        cfg_pending;
   logic [31:0] job_count;
+  logic [1:0]  compute_reset_status;
+
+  // rst_n clears the synchronizer's output between hclk edges, and read data
+  // leaves without a register, so the status bit is retimed to hclk. It has
+  // no reset, so that it follows the synchronizer through hresetn too.
+  always_ff @(posedge hclk) begin
+    compute_reset_status <= {compute_reset_status[0], compute_reset_in_hclk};
+  end
 
   always_comb begin
     read_value = '0;
@@ -213,7 +221,7 @@
         end
       end
       REG_STATUS: begin
-        read_value[0] = compute_reset_in_hclk;
+        read_value[0] = compute_reset_status[1];
         read_value[1] = cfg_pending;
       end
       REG_JOB_COUNT: begin
diff -ru a/rtl/engine_control.sv b/rtl/engine_control.sv
--- a/rtl/engine_control.sv
+++ b/rtl/engine_control.sv
@@ -13,6 +13,7 @@
 
   // Job input
   input  logic             header_accept,
+  input  logic             header_arrive,
   input  job_context_t     header_context,
   input  logic             header_bank,
   input  logic             neighbours_done,
@@ -513,15 +514,28 @@
   // Counters
   // ==========================================================================
 
+  // A header counts one edge after it moves at the pins, so a sent result
+  // counts one edge after its res_valid edge too, and both counts describe
+  // the same earlier edge
+  logic result_counted;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      result_counted <= 1'b0;
+    end else begin
+      result_counted <= result_valid;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       headers_accepted <= 16'd0;
       results_sent <= 16'd0;
     end else begin
-      if (header_accept) begin
+      if (header_arrive) begin
         headers_accepted <= headers_accepted + 16'd1;
       end
-      if (result_valid) begin
+      if (result_counted) begin
         results_sent <= results_sent + 16'd1;
       end
     end
diff -ru a/rtl/job_input.sv b/rtl/job_input.sv
--- a/rtl/job_input.sv
+++ b/rtl/job_input.sv
@@ -21,6 +21,7 @@
 
   // Job events
   output logic                header_accept,
+  output logic                header_arrive,
   output job_context_t        header_context,
   output logic                header_bank,
   output logic                neighbours_done,
@@ -70,6 +71,7 @@
   logic [127:0] head_data;
   logic         head_ok;
   logic         take;
+  logic         arriving;
   logic [1:0]   holdings;
   logic [1:0]   held_after;
   logic         near_first_luma;
@@ -88,6 +90,7 @@
   assign head_ok = ~expect_header | ~head_data[127] | header_allow;
   assign take    = head_valid & head_ok;
 
+  assign arriving   = ready & job_valid;
   assign holdings   = {1'b0, skid_valid} + {1'b0, pin_valid};
   assign held_after = holdings - {1'b0, take};
 
@@ -123,15 +126,15 @@
     end
   end
 
-  // The next pin beat may be the first luma beat in these states. It must
-  // then meet an empty pipeline, so that every luma beat of the job takes the
-  // same number of cycles from the pins.
+  // The beat after the held and arriving ones is the first luma beat when
+  // they cover the rest of the originals. It must then meet an empty
+  // pipeline, so that every luma beat of the job takes the same number of
+  // cycles from the pins.
   always_comb begin
     near_first_luma = 1'b0;
     if (!expect_header && section == SECTION_ORIG) begin
-      near_first_luma = (remaining == 9'd0 && holdings <= 2'd1)
-                      | (remaining == 9'd1 && holdings >= 2'd1)
-                      | (remaining == 9'd2 && holdings == 2'd2);
+      near_first_luma = remaining <= 9'd2
+                      && {7'd0, holdings} + {8'd0, arriving} == remaining + 9'd1;
     end
     if (!expect_header && section == SECTION_LUMA) begin
       near_first_luma = position == 9'd0 && holdings == 2'd0;
@@ -175,6 +178,20 @@
   logic       next_bank;
 
   assign header_take = take & expect_header & head_data[127];
+
+  // A header counts when it reaches the head of the pipeline, one edge after
+  // it moves at the pins, whether rule 1 then holds it or not
+  logic header_waiting;
+
+  assign header_arrive = head_valid & expect_header & head_data[127] & ~header_waiting;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      header_waiting <= 1'b0;
+    end else begin
+      header_waiting <= head_valid & expect_header & head_data[127] & ~take;
+    end
+  end
   assign beat_take   = take & ~expect_header;
   assign section_end = remaining == 9'd0;
 
diff -ru a/rtl/tumut_cmd.sv b/rtl/tumut_cmd.sv
--- a/rtl/tumut_cmd.sv
+++ b/rtl/tumut_cmd.sv
@@ -143,6 +143,7 @@
   logic              header_allow;
   logic              luma_allow;
   logic              header_accept;
+  logic              header_arrive;
   job_context_t      header_context;
   logic              header_bank;
   logic              neighbours_done;
@@ -175,6 +176,7 @@
     .header_allow          (header_allow),
     .luma_allow            (luma_allow),
     .header_accept         (header_accept),
+    .header_arrive         (header_arrive),
     .header_context        (header_context),
     .header_bank           (header_bank),
     .neighbours_done       (neighbours_done),
@@ -229,6 +231,7 @@
     .clk               (clk),
     .rst_n             (compute_rst_n),
     .header_accept     (header_accept),
+    .header_arrive     (header_arrive),
     .header_context    (header_context),
     .header_bank       (header_bank),
     .neighbours_done   (neighbours_done),

// ============================================================================
// xcheck_tb.sv : control outputs known after both resets
// ============================================================================

`timescale 1ns/1ps

module tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  // ==========================================================================
  // Block with idle inputs
  // ==========================================================================

  logic         job_ready;
  logic         res_valid;
  logic [95:0]  res_data;
  logic [11:0]  ahb_out_haddr;
  logic [1:0]   ahb_out_htrans;
  logic         ahb_out_hwrite;
  logic [2:0]   ahb_out_hsize;
  logic [31:0]  ahb_out_hwdata;
  logic         ahb_out_hready;
  logic [3:0]   ahb_out_sel;
  logic [31:0]  ahb_rsp_hrdata;
  logic         ahb_rsp_hreadyout;
  logic         ahb_rsp_hresp;
  logic [7:0]   scan_out;

  tumut_cmd dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .job_valid         (1'b0),
    .job_ready         (job_ready),
    .job_data          (128'd0),
    .res_valid         (res_valid),
    .res_data          (res_data),
    .ahb_in_haddr      (12'd0),
    .ahb_in_htrans     (2'b00),
    .ahb_in_hwrite     (1'b0),
    .ahb_in_hsize      (3'd2),
    .ahb_in_hwdata     (32'd0),
    .ahb_in_hready     (1'b1),
    .ahb_in_sel        (4'b0000),
    .ahb_out_haddr     (ahb_out_haddr),
    .ahb_out_htrans    (ahb_out_htrans),
    .ahb_out_hwrite    (ahb_out_hwrite),
    .ahb_out_hsize     (ahb_out_hsize),
    .ahb_out_hwdata    (ahb_out_hwdata),
    .ahb_out_hready    (ahb_out_hready),
    .ahb_out_sel       (ahb_out_sel),
    .ahb_rsp_hrdata    (ahb_rsp_hrdata),
    .ahb_rsp_hreadyout (ahb_rsp_hreadyout),
    .ahb_rsp_hresp     (ahb_rsp_hresp),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  // ==========================================================================
  // Check
  // ==========================================================================

  int unknown_samples = 0;

  task automatic sample(string label, logic value);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (unknown_samples <= 10)
        $display("%0.3f ns: %s is %b", $realtime, label, value);
    end
  endtask

  initial begin
    #20.13 hresetn = 1'b1;
    #10.21 rst_n = 1'b1;

    // Two synchronizer edges in each domain, then a margin
    repeat (8) @(posedge clk);
    repeat (4) @(posedge hclk);

    repeat (200) begin
      @(negedge clk);
      sample("job_ready", job_ready);
      sample("res_valid", res_valid);
      sample("ahb_rsp_hreadyout", ahb_rsp_hreadyout);
      sample("ahb_rsp_hresp", ahb_rsp_hresp);
      for (int chain = 0; chain < 8; chain++)
        sample($sformatf("scan_out[%0d]", chain), scan_out[chain]);
    end

    if (unknown_samples > 0)
      $error("%0d unknown samples of control outputs after reset", unknown_samples);
    else
      $display("XCHECK PASS: control outputs known for 200 cycles after both resets");
    $finish;
  end

endmodule

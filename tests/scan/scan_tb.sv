// ============================================================================
// scan_tb.sv : scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS       = 8;
  localparam int PATTERN_BITS = 96;

  // ==========================================================================
  // Clocks, at the 100 MHz shift rate on both ports
  // ==========================================================================

  logic clk  = 1'b0;
  logic hclk = 1'b0;

  always #5.0 clk = ~clk;

  // The fabric clock runs apart from the compute clock
  initial begin
    #2.3;
    forever #5.0 hclk = ~hclk;
  end

  // ==========================================================================
  // Design under test, in shift mode
  // ==========================================================================

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  /* verilator lint_off PINCONNECTEMPTY */
  tumut_cmd dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .hclk              (hclk),
    .hresetn           (1'b1),
    .job_valid         (1'b0),
    .job_ready         (),
    .job_data          (128'd0),
    .res_valid         (),
    .res_data          (),
    .ahb_in_haddr      (12'd0),
    .ahb_in_htrans     (2'd0),
    .ahb_in_hwrite     (1'b0),
    .ahb_in_hsize      (3'd0),
    .ahb_in_hwdata     (32'd0),
    .ahb_in_hready     (1'b1),
    .ahb_in_sel        (4'd0),
    .ahb_out_haddr     (),
    .ahb_out_htrans    (),
    .ahb_out_hwrite    (),
    .ahb_out_hsize     (),
    .ahb_out_hwdata    (),
    .ahb_out_hready    (),
    .ahb_out_sel       (),
    .ahb_rsp_hrdata    (),
    .ahb_rsp_hreadyout (),
    .ahb_rsp_hresp     (),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Chain lengths and polarity, traced from the netlist
  // ==========================================================================

  int length  [CHAINS];
  int inverts [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain_inverts_%0d=%%d", chain), inverts[chain])) begin
        $error("no length or polarity given for chain %0d", chain);
        $finish;
      end
    end
  end

  // Each chain gets its own pattern from a 16-bit LFSR
  function automatic logic pattern_bit(int chain, int index);
    logic [15:0] state = 16'hACE1 ^ 16'(chain * 16'h1357);
    for (int step = 0; step <= index; step++) begin
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    end
    return state[0];
  endfunction

  // ==========================================================================
  // Shift and compare, one process a chain on its own clock
  // ==========================================================================

  int errors [CHAINS];
  int checked[CHAINS];
  bit done   [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    initial begin
      int cycles;
      #1;
      cycles = length[chain] + PATTERN_BITS;
      for (int cycle = 0; cycle < cycles; cycle++) begin

        // New bit between edges, then check what the edge moved out
        if (chain == 7) @(negedge hclk); else @(negedge clk);
        scan_in[chain] = cycle < PATTERN_BITS ? pattern_bit(chain, cycle) : 1'b0;
        if (chain == 7) @(posedge hclk); else @(posedge clk);
        #1;
        if (cycle >= length[chain] - 1 && cycle - length[chain] + 1 < PATTERN_BITS) begin
          logic expected;
          expected = pattern_bit(chain, cycle - length[chain] + 1) ^ inverts[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 5) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
      done[chain] = 1'b1;
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    int failed;
    wait (done.and());
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || checked[chain] != PATTERN_BITS) begin
        $display("FAIL scan shift chain %0d: %0d flops, %0d of %0d pattern bits wrong", chain,
                 length[chain], errors[chain], checked[chain]);
        failed++;
      end else begin
        $display("PASS scan shift chain %0d: %0d flops, %0d pattern bits out after %0d cycles",
                 chain, length[chain], checked[chain], length[chain]);
      end
    end
    if (failed != 0) begin
      $error("%0d of %0d chains failed", failed, CHAINS);
    end
    $finish;
  end

endmodule

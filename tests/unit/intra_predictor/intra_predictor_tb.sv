// ============================================================================
// intra_predictor_tb.sv : unit testbench of intra_predictor
// ============================================================================

module intra_predictor_tb;
  import tumut_pkg::*;

  localparam int LATENCY    = 5;
  localparam int CYCLE_BITS = 200;
  localparam int MAX_ERRORS = 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  // DUT
  logic            ref_load_start = 1'b0;
  logic [1:0]      ref_size = 2'd0;
  logic            ref_write_valid = 1'b0;
  logic [6:0]      ref_write_address = 7'd0;
  logic [63:0]     ref_write_data = 64'd0;
  row_control_t    row = '0;
  logic [3:0][9:0] dsy_row = '0;
  model_set_t      model_sets [2][6];
  logic            pred_valid;
  logic [3:0][9:0] pred_cb;
  logic [3:0][9:0] pred_cr;
  row_control_t    pred_row;

  intra_predictor u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .ref_load_start    (ref_load_start),
    .ref_size          (ref_size),
    .ref_write_valid   (ref_write_valid),
    .ref_write_address (ref_write_address),
    .ref_write_data    (ref_write_data),
    .row               (row),
    .dsy_row           (dsy_row),
    .model_sets        (model_sets),
    .pred_valid        (pred_valid),
    .pred_cb           (pred_cb),
    .pred_cr           (pred_cr),
    .pred_row          (pred_row)
  );

  // ==========================================================================
  // Vector files
  // ==========================================================================

  string vectors;
  int    cycle_file;
  int    expected_file;
  int    model_file;

  function automatic void open_vectors();
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIR given");
    end
    cycle_file    = $fopen({vectors, "/cycles.hex"}, "r");
    expected_file = $fopen({vectors, "/expected.hex"}, "r");
    model_file    = $fopen({vectors, "/models.hex"}, "r");
    if (cycle_file == 0 || expected_file == 0 || model_file == 0) begin
      $fatal(1, "cannot open the vectors in %s", vectors);
    end
  endfunction

  function automatic void next_model_sets();
    for (int slot = 0; slot < 2; slot++) begin
      for (int index = 0; index < 6; index++) begin
        logic [105:0] value;
        if ($fscanf(model_file, "%h\n", value) != 1) begin
          $fatal(1, "models.hex ended early");
        end
        model_sets[slot][index] = value;
      end
    end
  endfunction

  // ==========================================================================
  // Checks at t+5
  // ==========================================================================

  row_control_t issued [LATENCY+1];
  int           rows_checked = 0;
  int           errors = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endfunction

  function automatic void check_outputs();
    row_control_t sent;
    logic [79:0]  expected;
    logic [79:0]  actual;

    sent = issued[LATENCY];
    if (pred_valid !== sent.valid) begin
      error($sformatf("pred_valid %b, the row of t-5 has valid %b", pred_valid, sent.valid));
    end
    // The row fields are only defined alongside a valid row
    if (sent.valid && pred_row !== sent) begin
      error($sformatf("pred_row %h differs from the row of t-5 %h", pred_row, sent));
    end
    if (sent.valid) begin
      if ($fscanf(expected_file, "%h\n", expected) != 1) begin
        $fatal(1, "expected.hex ended early");
      end
      actual = {pred_cr, pred_cb};
      if (actual !== expected) begin
        error($sformatf("row %0d cand %0d mode %0d size %0d x0 %0d y %0d: cb %h cr %h, expected cb %h cr %h",
                        rows_checked, sent.cand, sent.mode, sent.size, sent.x0, sent.y,
                        pred_cb, pred_cr, expected[39:0], expected[79:40]));
      end
      rows_checked++;
    end
  endfunction

  // ==========================================================================
  // Stimulus, driven half a cycle before the sampling edge
  // ==========================================================================

  initial begin
    logic [CYCLE_BITS-1:0] stimulus;
    int                    cycles;

    cycles = 0;
    open_vectors();
    for (int slot = 0; slot < 2; slot++) begin
      for (int index = 0; index < 6; index++) begin
        model_sets[slot][index] = '0;
      end
    end
    for (int stage = 0; stage <= LATENCY; stage++) begin
      issued[stage] = '0;
    end

    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    while ($fscanf(cycle_file, "%h\n", stimulus) == 1) begin
      for (int stage = LATENCY; stage > 0; stage--) begin
        issued[stage] = issued[stage-1];
      end
      check_outputs();

      row               = stimulus[199:116];
      dsy_row           = stimulus[115:76];
      ref_load_start    = stimulus[74];
      ref_size          = stimulus[73:72];
      ref_write_valid   = stimulus[71];
      ref_write_address = stimulus[70:64];
      ref_write_data    = stimulus[63:0];
      if (stimulus[75]) begin
        next_model_sets();
      end
      issued[0] = stimulus[199:116];

      cycles++;
      @(negedge clk);
    end

    if (!$feof(expected_file)) begin
      logic [79:0] left_over;
      if ($fscanf(expected_file, "%h\n", left_over) == 1) begin
        error("expected rows left over at the end of the cycles");
      end
    end

    $display("%0d cycles, %0d rows checked, %0d errors", cycles, rows_checked, errors);
    if (errors != 0 || rows_checked == 0) begin
      $fatal(1, "intra_predictor unit test FAILED");
    end
    $display("intra_predictor unit test PASSED");
    $finish;
  end

endmodule

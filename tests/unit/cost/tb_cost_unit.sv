// ============================================================================
// tb_cost_unit.sv : cost unit against model vectors
// ============================================================================

module tb_cost_unit;
  import tumut_pkg::*;

  localparam int STIMULUS_BITS = 244;
  localparam int EXPECTED_BITS = 39;

  logic                      clk;
  logic                      rst_n;
  row_control_t              row;
  logic [3:0][9:0]           pred_cb;
  logic [3:0][9:0]           pred_cr;
  logic [3:0][9:0]           orig_cb;
  logic [3:0][9:0]           orig_cr;
  logic                      cost_valid;
  candidate_cost_t           cost;

  logic [STIMULUS_BITS-1:0]  stimulus [$];
  logic [EXPECTED_BITS-1:0]  expected [$];
  int                        errors;
  int                        checked;

  always begin
    clk = 1'b0;
    #1;
    clk = 1'b1;
    #1;
  end

  cost_unit u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .row        (row),
    .pred_cb    (pred_cb),
    .pred_cr    (pred_cr),
    .orig_cb    (orig_cb),
    .orig_cr    (orig_cr),
    .cost_valid (cost_valid),
    .cost       (cost)
  );

  // Vector files
  task automatic load(input string name, input int width, output logic [255:0] words [$]);
    int                fd;
    logic [255:0]      word;
    fd = $fopen(name, "r");
    if (fd == 0) $fatal(1, "cannot open %s", name);
    while ($fscanf(fd, "%h", word) == 1) words.push_back(word & ((256'd1 << width) - 1));
    $fclose(fd);
  endtask

  initial begin
    logic [255:0] words [$];
    string        directory;

    if (!$value$plusargs("vectors=%s", directory)) directory = ".";
    load({directory, "/stimulus.hex"}, STIMULUS_BITS, words);
    foreach (words[i]) stimulus.push_back(words[i][STIMULUS_BITS-1:0]);
    words.delete();
    load({directory, "/expected.hex"}, EXPECTED_BITS, words);
    foreach (words[i]) expected.push_back(words[i][EXPECTED_BITS-1:0]);
    if (stimulus.size() != expected.size()) $fatal(1, "vector files differ in length");
    errors  = 0;
    checked = 0;

    // Reset
    rst_n = 1'b0;
    {row, pred_cb, pred_cr, orig_cb, orig_cr} = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Check the outputs of each cycle, then drive its inputs
    foreach (stimulus[cycle]) begin
      @(negedge clk);
      if (cost_valid !== expected[cycle][38]) begin
        errors++;
        if (errors <= 10) $display("cycle %0d: cost_valid %b, expected %b", cycle, cost_valid,
                                   expected[cycle][38]);
      end else if (cost_valid) begin
        checked++;
        if (cost !== expected[cycle][37:0]) begin
          errors++;
          if (errors <= 10) $display("cycle %0d: cost %h, expected %h", cycle, cost,
                                     expected[cycle][37:0]);
        end
      end
      {row, pred_cb, pred_cr, orig_cb, orig_cr} = stimulus[cycle];
    end

    if (checked == 0) errors++;
    $display("tb_cost_unit: %0d costs checked, %0d errors", checked, errors);
    if (errors != 0) $fatal(1, "tb_cost_unit FAILED");
    $display("tb_cost_unit PASSED");
    $finish;
  end

endmodule

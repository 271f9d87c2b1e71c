// ============================================================================
// tb_rank_best3.sv : best-three ranking against model vectors
// ============================================================================

module tb_rank_best3;
  import tumut_pkg::*;

  localparam int STIMULUS_BITS = 40;
  localparam int EXPECTED_BITS = 97;

  logic                      clk;
  logic                      rst_n;
  logic                      cost_valid;
  candidate_cost_t           cost;
  logic                      result_valid;
  logic [95:0]               result_data;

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

  rank_best3 u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cost_valid   (cost_valid),
    .cost         (cost),
    .result_valid (result_valid),
    .result_data  (result_data)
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
    {cost_valid, cost} = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Check the outputs of each cycle, then drive its inputs
    foreach (stimulus[cycle]) begin
      @(negedge clk);
      if (result_valid !== expected[cycle][96]) begin
        errors++;
        if (errors <= 10) $display("cycle %0d: result_valid %b, expected %b", cycle,
                                   result_valid, expected[cycle][96]);
      end else if (result_valid) begin
        checked++;
        if (result_data !== expected[cycle][95:0]) begin
          errors++;
          if (errors <= 10) $display("cycle %0d: result %h, expected %h", cycle, result_data,
                                     expected[cycle][95:0]);
        end
      end
      {rst_n, cost_valid, cost} = stimulus[cycle];
    end

    if (checked == 0) errors++;
    $display("tb_rank_best3: %0d results checked, %0d errors", checked, errors);
    if (errors != 0) $fatal(1, "tb_rank_best3 FAILED");
    $display("tb_rank_best3 PASSED");
    $finish;
  end

endmodule

// ============================================================================
// tb_result_output.sv : east-edge result registers
// ============================================================================

module tb_result_output;

  localparam int STIMULUS_BITS = 98;
  localparam int EXPECTED_BITS = 98;

  logic                      clk;
  logic                      rst_n;
  logic                      result_valid;
  logic [95:0]               result_data;
  logic                      res_valid;
  logic [95:0]               res_data;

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

  result_output u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .result_valid (result_valid),
    .result_data  (result_data),
    .res_valid    (res_valid),
    .res_data     (res_data)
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
    {rst_n, result_valid, result_data} = '0;
    repeat (4) @(negedge clk);

    // Valid on every cycle, data once a result has been sent
    foreach (stimulus[cycle]) begin
      @(negedge clk);
      if (res_valid !== expected[cycle][96]) begin
        errors++;
        if (errors <= 10) $display("cycle %0d: res_valid %b, expected %b", cycle, res_valid,
                                   expected[cycle][96]);
      end
      if (expected[cycle][97]) begin
        checked++;
        if (res_data !== expected[cycle][95:0]) begin
          errors++;
          if (errors <= 10) $display("cycle %0d: res_data %h, expected %h", cycle, res_data,
                                     expected[cycle][95:0]);
        end
      end
      {rst_n, result_valid, result_data} = stimulus[cycle];
    end

    if (checked == 0) errors++;
    $display("tb_result_output: %0d cycles of data checked, %0d errors", checked, errors);
    if (errors != 0) $fatal(1, "tb_result_output FAILED");
    $display("tb_result_output PASSED");
    $finish;
  end

endmodule

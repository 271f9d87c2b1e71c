// ============================================================================
// tb_cost_select.sv : coding costs and saturation against model vectors
// ============================================================================

module tb_cost_select;
  import tumut_pkg::*;

  localparam int STIMULUS_BITS = 165;
  localparam int EXPECTED_BITS = 39;

  logic                      clk;
  logic                      rst_n;
  logic                      block_valid;
  logic                      block_first;
  logic                      block_last;
  logic [4:0][17:0]          satd_word;
  logic [17:0]               satd [5];
  logic [3:0][14:0]          rate;
  logic [3:0]                cand;
  logic                      eligible;
  logic                      job_last;
  logic [5:0]                tag;
  logic                      cost_valid;
  candidate_cost_t           cost;

  logic [STIMULUS_BITS-1:0]  stimulus [$];
  logic [EXPECTED_BITS-1:0]  expected [$];
  int                        errors;
  int                        checked;
  int                        saturated;

  always begin
    clk = 1'b0;
    #1;
    clk = 1'b1;
    #1;
  end

  for (genvar plane = 0; plane < 5; plane++) begin : g_satd
    assign satd[plane] = satd_word[plane];
  end

  cost_select u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .block_valid (block_valid),
    .block_first (block_first),
    .block_last  (block_last),
    .satd        (satd),
    .rate        (rate),
    .cand        (cand),
    .eligible    (eligible),
    .job_last    (job_last),
    .tag         (tag),
    .cost_valid  (cost_valid),
    .cost        (cost)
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
    errors    = 0;
    checked   = 0;
    saturated = 0;

    // Reset
    rst_n = 1'b0;
    {block_valid, block_first, block_last, satd_word, rate, cand, eligible, job_last, tag} = '0;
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
        if (cost.cost == 24'hFFFFFF) saturated++;
        if (cost !== expected[cycle][37:0]) begin
          errors++;
          if (errors <= 10) $display("cycle %0d: cost %h, expected %h", cycle, cost,
                                     expected[cycle][37:0]);
        end
      end
      {block_valid, block_first, block_last, satd_word, rate, cand, eligible, job_last, tag}
        = stimulus[cycle];
    end

    // Saturation must have been reached for the run to count
    if (checked == 0 || saturated == 0) errors++;
    $display("tb_cost_select: %0d costs checked, %0d saturated, %0d errors", checked,
             saturated, errors);
    if (errors != 0) $fatal(1, "tb_cost_select FAILED");
    $display("tb_cost_select PASSED");
    $finish;
  end

endmodule

// ============================================================================
// cclm_params_tb.sv : unit testbench of cclm_params
// ============================================================================

module cclm_params_tb;
  import tumut_pkg::*;

  localparam int MAX_JOBS  = 4096;
  localparam int ADDRESSES = 128;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  // DUT
  logic        start = 1'b0;
  logic        bank = 1'b0;
  logic        slot = 1'b0;
  logic [1:0]  size = 2'd0;
  logic [6:0]  avail_top = 7'd0;
  logic [6:0]  avail_left = 7'd0;
  logic        read_enable [2];
  logic [6:0]  read_address;
  logic [63:0] read_data [2];
  logic        done;
  model_set_t  model_sets [2][6];

  cclm_params u_dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .start                (start),
    .bank                 (bank),
    .slot                 (slot),
    .size                 (size),
    .avail_top            (avail_top),
    .avail_left           (avail_left),
    .nbr_cclm_read_enable (read_enable),
    .nbr_cclm_address     (read_address),
    .nbr_cclm_read_data   (read_data),
    .done                 (done),
    .model_sets           (model_sets)
  );

  // Behavioural nbr_cclm memories: macro output, then the wrapper register
  logic [63:0] memory [2][ADDRESSES];
  logic [63:0] macro_out [2];
  logic        macro_read [2];

  for (genvar index = 0; index < 2; index++) begin : g_bank
    always_ff @(posedge clk) begin
      macro_read[index] <= read_enable[index];
      if (read_enable[index]) begin
        macro_out[index] <= memory[index][read_address];
      end
      if (macro_read[index]) begin
        read_data[index] <= macro_out[index];
      end
    end
  end

  // Vectors
  logic [31:0]  job_vectors [MAX_JOBS + 1];
  logic [63:0]  memory_vectors [MAX_JOBS * ADDRESSES];
  logic [105:0] expected_vectors [MAX_JOBS * 6];

  int errors = 0;
  int jobs_run = 0;
  int cycle = 0;
  int start_cycle = 0;
  int worst_cycles [4] = '{0, 0, 0, 0};
  int best_cycles [4] = '{100000, 100000, 100000, 100000};

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The other job's slot and the bank being loaded must stay untouched
  model_set_t held_sets [6];
  logic       held_slot = 1'b0;
  logic       job_bank = 1'b0;
  logic       in_job = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown(done) || $isunknown(read_enable[0]) || $isunknown(read_enable[1])) begin
        $error("control output unknown at cycle %0d", cycle);
        errors++;
      end
      for (int s = 0; s < 2; s++) begin
        for (int c = 0; c < 6; c++) begin
          if ($isunknown(model_sets[s][c])) begin
            $error("model_sets[%0d][%0d] unknown at cycle %0d", s, c, cycle);
            errors++;
          end
        end
      end
      if (in_job) begin
        for (int c = 0; c < 6; c++) begin
          if (model_sets[held_slot][c] !== held_sets[c]) begin
            $error("held slot %0d candidate %0d changed at cycle %0d", held_slot, c + 5, cycle);
            errors++;
          end
        end
        if (read_enable[!job_bank]) begin
          $error("read of bank %0d at cycle %0d", !job_bank, cycle);
          errors++;
        end
      end
      if (done && !in_job) begin
        $error("done outside a job at cycle %0d", cycle);
        errors++;
      end
      if (start) begin
        for (int c = 0; c < 6; c++) begin
          held_sets[c] <= model_sets[!slot][c];
        end
        held_slot   <= !slot;
        job_bank    <= bank;
        in_job      <= 1'b1;
        start_cycle <= cycle;
      end else if (done) begin
        in_job <= 1'b0;
      end
    end
  end

  task automatic load_bank(input int job, input logic target);
    for (int address = 0; address < ADDRESSES; address++) begin
      memory[target][address] = memory_vectors[job * ADDRESSES + address];
    end
  endtask

  task automatic check_job(input int job, input logic [31:0] vector, input int cycles);
    int n;
    int limit;
    n = 4 << vector[25:24];
    limit = 8 * n + 40;
    if (cycles > limit) begin
      $error("job %0d (N=%0d): %0d cycles, limit %0d", job, n, cycles, limit);
      errors++;
    end
    if (cycles > worst_cycles[vector[25:24]]) worst_cycles[vector[25:24]] = cycles;
    if (cycles < best_cycles[vector[25:24]]) best_cycles[vector[25:24]] = cycles;
    for (int c = 0; c < 6; c++) begin
      if (vector[c] && (model_sets[vector[6]][c] !== expected_vectors[job * 6 + c])) begin
        $error("job %0d (N=%0d T=%0d L=%0d slot %0d) candidate %0d: got %027x expected %027x",
               job, n, vector[22:16], vector[14:8], vector[6], c + 5,
               model_sets[vector[6]][c], expected_vectors[job * 6 + c]);
        errors++;
      end
    end
  endtask

  // Inputs change on the falling edge, away from the DUT's sampling edge
  initial begin
    string folder;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    $readmemh({folder, "/jobs.hex"}, job_vectors);
    $readmemh({folder, "/memory.hex"}, memory_vectors);
    $readmemh({folder, "/expected.hex"}, expected_vectors);

    for (int index = 0; index < ADDRESSES; index++) begin
      memory[0][index] = '0;
      memory[1][index] = '0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    if (job_vectors[0] !== 32'hFFFFFFFF) begin
      load_bank(0, job_vectors[0][7]);
    end

    for (int job = 0; job < MAX_JOBS && job_vectors[job] !== 32'hFFFFFFFF; job++) begin
      logic [31:0] vector;
      vector = job_vectors[job];

      // Start
      start      = 1'b1;
      bank       = vector[7];
      slot       = vector[6];
      size       = vector[25:24];
      avail_top  = vector[22:16];
      avail_left = vector[14:8];
      @(negedge clk);
      start      = 1'b0;
      bank       = 1'bx;
      slot       = 1'bx;
      size       = 2'bx;
      avail_top  = 7'bx;
      avail_left = 7'bx;

      // Load the next job into the other bank while this one runs
      if (job_vectors[job + 1] !== 32'hFFFFFFFF && job_vectors[job + 1][7] != vector[7]) begin
        load_bank(job + 1, job_vectors[job + 1][7]);
      end

      while (!done) begin
        @(negedge clk);
        if (cycle - start_cycle > 1000) begin
          $fatal(1, "job %0d: no done", job);
        end
      end
      check_job(job, vector, cycle - start_cycle);
      jobs_run++;

      // Start again in the done cycle, or one or two cycles later
      if (job_vectors[job + 1] !== 32'hFFFFFFFF && job_vectors[job + 1][7] == vector[7]) begin
        load_bank(job + 1, job_vectors[job + 1][7]);
      end
      repeat (job % 3) @(negedge clk);
    end

    for (int code = 0; code < 4; code++) begin
      if (worst_cycles[code] > 0) begin
        $display("N=%0d: start to done %0d..%0d cycles (limit %0d)", 4 << code,
                 best_cycles[code], worst_cycles[code], 8 * (4 << code) + 40);
      end
    end
    if (jobs_run == 0) begin
      $fatal(1, "no jobs in %s", folder);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors in %0d jobs", errors, jobs_run);
    end
    $display("PASS: %0d jobs", jobs_run);
    $finish;
  end

endmodule

// ============================================================================
// engine_control.sv : candidate schedule and job acceptance
// ============================================================================

module engine_control
  import tumut_pkg::*;
#(
  parameter int DIRECT_DELAY = 1,
  parameter int LINEAR_LEAD  = 2
) (
  input  logic             clk,
  input  logic             rst_n,

  // Job input
  input  logic             header_accept,
  input  job_context_t     header_context,
  input  logic             header_bank,
  input  logic             neighbours_done,
  input  logic             luma_first,
  input  logic             luma_last,
  output logic             header_allow,
  output logic             luma_allow,

  // Reference load
  output logic [1:0]       ref_read_enable,
  output logic [6:0]       ref_address,
  output logic             ref_load_start,
  output logic [1:0]       ref_size,
  output logic             ref_write_valid,
  output logic [6:0]       ref_write_address,
  output logic             ref_write_bank,

  // Model parameters
  output logic             cclm_start,
  output logic             cclm_bank,
  output logic             cclm_slot,
  output logic [1:0]       cclm_size,
  output logic [6:0]       cclm_avail_top,
  output logic [6:0]       cclm_avail_left,
  input  logic             cclm_done,

  // Engine rows
  output row_control_t     row,
  output logic [1:0]       orig_read_enable,
  output logic [1:0]       dsy_read_enable,
  output logic [7:0]       row_address,

  // Status
  input  logic             result_valid,
  output logic [15:0]      headers_accepted,
  output logic [15:0]      results_sent
);

  // ==========================================================================
  // Schedule constants
  // ==========================================================================

  function automatic logic [7:0] last_row_index(input logic [1:0] size);
    case (size)
      2'd0:    return 8'd3;
      2'd1:    return 8'd15;
      2'd2:    return 8'd63;
      default: return 8'd255;
    endcase
  endfunction

  // Cycles from the luma_last pulse to the first linear-model row, less one
  function automatic logic [9:0] linear_wait(input logic [1:0] size);
    case (size)
      2'd0:    return 10'(72 - LINEAR_LEAD - 1);
      2'd1:    return 10'(72 - LINEAR_LEAD - 1);
      2'd2:    return 10'(196 - LINEAR_LEAD - 1);
      default: return 10'(772 - LINEAR_LEAD - 1);
    endcase
  endfunction

  // ==========================================================================
  // Loading job
  // ==========================================================================

  job_context_t loading_context;
  logic         loading_bank;
  logic         loading;
  logic         next_bank;
  logic [1:0]   bank_busy;
  logic         engine_busy;
  logic         ref_loaded;
  logic         row_issue;
  logic         row_issue_last;
  logic [3:0]   row_issue_cand;
  logic         engine_bank;
  logic         job_end;

  always_ff @(posedge clk) begin
    if (header_accept) begin
      loading_context <= header_context;
      loading_bank <= header_bank;
    end
  end

  assign job_end = row_issue & row_issue_last & (row_issue_cand == 4'd10);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      next_bank <= 1'b0;
      bank_busy <= 2'b00;
      engine_busy <= 1'b0;
    end else begin
      if (header_accept) begin
        loading <= 1'b1;
        next_bank <= ~next_bank;
      end else if (luma_last) begin
        loading <= 1'b0;
      end

      if (luma_first) begin
        engine_busy <= 1'b1;
      end else if (job_end) begin
        engine_busy <= 1'b0;
      end

      for (int q = 0; q < 2; q++) begin
        if (header_accept && header_bank == 1'(q)) begin
          bank_busy[q] <= 1'b1;
        end else if (job_end && engine_bank == 1'(q)) begin
          bank_busy[q] <= 1'b0;
        end
      end
    end
  end

  // Acceptance rules
  assign header_allow = ~loading & ~bank_busy[next_bank];
  assign luma_allow = loading & ref_loaded & ~engine_busy;

  // ==========================================================================
  // Reference load
  // ==========================================================================

  logic       ref_pending;
  logic       ref_reading;
  logic       ref_reading_bank;
  logic       ref_first_read;
  logic       ref_last_read;
  logic       ref_begin;
  logic [6:0] ref_top_end;
  logic [6:0] ref_left_end;
  logic       reference_busy;
  logic [2:0] reference_hold;
  logic       ref_write_last;

  // Corner at 0, top pairs at 1..N, left positions at 64..64+2N-1
  always_comb begin
    case (loading_context.size)
      2'd0:    ref_top_end = 7'd4;
      2'd1:    ref_top_end = 7'd8;
      2'd2:    ref_top_end = 7'd16;
      default: ref_top_end = 7'd32;
    endcase
    case (loading_context.size)
      2'd0:    ref_left_end = 7'd71;
      2'd1:    ref_left_end = 7'd79;
      2'd2:    ref_left_end = 7'd95;
      default: ref_left_end = 7'd127;
    endcase
  end

  assign ref_last_read = ref_reading & (ref_address == ref_left_end);
  assign ref_begin = ref_pending & ~reference_busy & ~ref_reading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_pending <= 1'b0;
      ref_reading <= 1'b0;
      ref_first_read <= 1'b0;
    end else begin
      ref_first_read <= ref_begin;
      if (neighbours_done) begin
        ref_pending <= 1'b1;
      end else if (ref_begin) begin
        ref_pending <= 1'b0;
      end
      if (ref_begin) begin
        ref_reading <= 1'b1;
      end else if (ref_last_read) begin
        ref_reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ref_begin) begin
      ref_address <= 7'd0;
      ref_reading_bank <= loading_bank;
    end else if (ref_reading) begin
      if (ref_address == ref_top_end) begin
        ref_address <= 7'd64;
      end else begin
        ref_address <= ref_address + 7'd1;
      end
    end
  end

  assign ref_read_enable[0] = ref_reading & ~ref_reading_bank;
  assign ref_read_enable[1] = ref_reading & ref_reading_bank;
  assign ref_size = loading_context.size;

  // Align with the wrapper read data
  pipe_delay #(.WIDTH(4), .DEPTH(2), .RESET(1'b1)) u_ref_flags (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  ({ref_first_read, ref_reading, ref_last_read, ref_reading_bank}),
    .out_data ({ref_load_start, ref_write_valid, ref_write_last, ref_write_bank})
  );

  pipe_delay #(.WIDTH(7), .DEPTH(2)) u_ref_address (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  (ref_address),
    .out_data (ref_write_address)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ref_loaded <= 1'b0;
    end else if (header_accept || luma_first) begin
      ref_loaded <= 1'b0;
    end else if (ref_write_last) begin
      ref_loaded <= 1'b1;
    end
  end

  // The engine job reads the reference file up to its last direct row plus
  // the predictor depth, so the next load waits seven cycles after that row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference_busy <= 1'b0;
      reference_hold <= 3'd0;
    end else begin
      if (row_issue && row_issue_last && row_issue_cand == 4'd4) begin
        reference_hold <= 3'd7;
      end else if (reference_hold != 3'd0) begin
        reference_hold <= reference_hold - 3'd1;
      end
      if (luma_first) begin
        reference_busy <= 1'b1;
      end else if (reference_hold == 3'd1) begin
        reference_busy <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Model parameters
  // ==========================================================================

  logic       cclm_pending;
  logic       cclm_busy;
  logic       cclm_pending_bank;
  logic [1:0] cclm_pending_size;
  logic [6:0] cclm_pending_top;
  logic [6:0] cclm_pending_left;
  logic [1:0] params_ready;
  logic       cclm_launch;

  assign cclm_launch = cclm_pending & ~cclm_busy;

  always_ff @(posedge clk) begin
    if (neighbours_done) begin
      cclm_pending_bank <= loading_bank;
      cclm_pending_size <= loading_context.size;
      cclm_pending_top <= loading_context.avail_top;
      cclm_pending_left <= loading_context.avail_left;
    end
    if (cclm_launch) begin
      cclm_bank <= cclm_pending_bank;
      cclm_size <= cclm_pending_size;
      cclm_avail_top <= cclm_pending_top;
      cclm_avail_left <= cclm_pending_left;
    end
  end

  assign cclm_slot = cclm_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cclm_pending <= 1'b0;
      cclm_busy <= 1'b0;
      cclm_start <= 1'b0;
      params_ready <= 2'b00;
    end else begin
      cclm_start <= cclm_launch;
      if (neighbours_done) begin
        cclm_pending <= 1'b1;
      end else if (cclm_launch) begin
        cclm_pending <= 1'b0;
      end
      if (cclm_launch) begin
        cclm_busy <= 1'b1;
      end else if (cclm_done) begin
        cclm_busy <= 1'b0;
      end
      for (int q = 0; q < 2; q++) begin
        if (header_accept && header_bank == 1'(q)) begin
          params_ready[q] <= 1'b0;
        end else if (cclm_done && cclm_slot == 1'(q)) begin
          params_ready[q] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Row issue
  // ==========================================================================

  job_context_t engine_context;
  /* verilator lint_off UNUSEDSIGNAL */
  // The boundary flag is for the luma filter of job input alone
  job_context_t row_context;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         row_bank;
  logic         direct_start;
  logic         linear_start;
  logic [9:0]   linear_count;
  logic         run_active;
  logic [3:0]   run_cand;
  logic [7:0]   run_index;
  logic [7:0]   row_issue_index;
  logic [7:0]   row_last_index;
  logic [15:0]  row_eligible;
  logic [15:0][5:0] row_mode_bits;
  logic [6:0]   row_mode;
  logic [4:0]   row_x0;
  logic [4:0]   row_y;

  always_ff @(posedge clk) begin
    if (luma_first) begin
      engine_context <= loading_context;
      engine_bank <= loading_bank;
    end
  end

  // Direct candidates follow the first luma beat
  if (DIRECT_DELAY == 1) begin : g_direct_now
    assign direct_start = luma_first;
    assign row_context = luma_first ? loading_context : engine_context;
    assign row_bank = luma_first ? loading_bank : engine_bank;
  end else begin : g_direct_later
    pipe_delay #(.WIDTH(1), .DEPTH(DIRECT_DELAY - 1), .RESET(1'b1)) u_direct_start (
      .clk      (clk),
      .rst_n    (rst_n),
      .in_data  (luma_first),
      .out_data (direct_start)
    );
    assign row_context = engine_context;
    assign row_bank = engine_bank;
  end

  // Linear-model candidates follow the last luma beat at a fixed distance
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      linear_count <= 10'd0;
    end else if (luma_last) begin
      linear_count <= linear_wait(engine_context.size);
    end else if (linear_count != 10'd0) begin
      linear_count <= linear_count - 10'd1;
    end
  end

  assign linear_start = (linear_count == 10'd1);

  always_comb begin
    row_issue = 1'b0;
    row_issue_cand = run_cand;
    row_issue_index = run_index;
    if (direct_start) begin
      row_issue = 1'b1;
      row_issue_cand = 4'd0;
      row_issue_index = 8'd0;
    end else if (linear_start) begin
      row_issue = 1'b1;
      row_issue_cand = 4'd5;
      row_issue_index = 8'd0;
    end else if (run_active) begin
      row_issue = 1'b1;
    end
  end

  assign row_last_index = last_row_index(row_context.size);
  assign row_issue_last = (row_issue_index == row_last_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      run_cand <= 4'd0;
      run_index <= 8'd0;
    end else if (row_issue) begin
      if (row_issue_last) begin
        run_active <= (row_issue_cand != 4'd4) && (row_issue_cand != 4'd10);
        run_cand <= row_issue_cand + 4'd1;
        run_index <= 8'd0;
      end else begin
        run_active <= 1'b1;
        run_cand <= row_issue_cand;
        run_index <= row_issue_index + 8'd1;
      end
    end
  end

  // Availability and mask
  always_comb begin
    logic both_absent;
    logic left_absent;
    logic top_absent;
    both_absent = (row_context.avail_top == 7'd0) && (row_context.avail_left == 7'd0);
    left_absent = (row_context.avail_left == 7'd0);
    top_absent = (row_context.avail_top == 7'd0);
    row_eligible = {5'd0, row_context.cfg.cand_mask};
    if (both_absent) begin
      row_eligible[5] = 1'b0;
      row_eligible[8] = 1'b0;
    end
    if (left_absent) begin
      row_eligible[6] = 1'b0;
      row_eligible[9] = 1'b0;
    end
    if (top_absent) begin
      row_eligible[7] = 1'b0;
      row_eligible[10] = 1'b0;
    end
  end

  // Tables padded to the candidate counter range
  assign row_mode_bits = {30'd0, row_context.cfg.mode_bits};

  // The direct mode equal to the luma mode becomes mode 66
  always_comb begin
    case (row_issue_cand)
      4'd0:    row_mode = (row_context.luma_mode == 7'd0) ? 7'd66 : 7'd0;
      4'd1:    row_mode = (row_context.luma_mode == 7'd50) ? 7'd66 : 7'd50;
      4'd2:    row_mode = (row_context.luma_mode == 7'd18) ? 7'd66 : 7'd18;
      4'd3:    row_mode = (row_context.luma_mode == 7'd1) ? 7'd66 : 7'd1;
      4'd4:    row_mode = row_context.luma_mode;
      4'd5:    row_mode = 7'd81;
      4'd6:    row_mode = 7'd82;
      4'd7:    row_mode = 7'd83;
      4'd8:    row_mode = 7'd81;
      4'd9:    row_mode = 7'd82;
      default: row_mode = 7'd83;
    endcase
  end

  // Block raster position of the row
  always_comb begin
    case (row_context.size)
      2'd0: begin
        row_x0 = 5'd0;
        row_y = {3'd0, row_issue_index[1:0]};
      end
      2'd1: begin
        row_x0 = {2'd0, row_issue_index[2], 2'd0};
        row_y = {2'd0, row_issue_index[3], row_issue_index[1:0]};
      end
      2'd2: begin
        row_x0 = {1'd0, row_issue_index[3:2], 2'd0};
        row_y = {1'd0, row_issue_index[5:4], row_issue_index[1:0]};
      end
      default: begin
        row_x0 = {row_issue_index[4:2], 2'd0};
        row_y = {row_issue_index[7:5], row_issue_index[1:0]};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row.valid <= 1'b0;
      orig_read_enable <= 2'b00;
      dsy_read_enable <= 2'b00;
    end else begin
      row.valid <= row_issue;
      orig_read_enable[0] <= row_issue & ~row_bank;
      orig_read_enable[1] <= row_issue & row_bank;
      dsy_read_enable[0] <= row_issue & ~row_bank & (row_issue_cand >= 4'd5);
      dsy_read_enable[1] <= row_issue & row_bank & (row_issue_cand >= 4'd5);
    end
  end

  always_ff @(posedge clk) begin
    row.cand <= row_issue_cand;
    row.mode <= row_mode;
    row.size <= row_context.size;
    row.x0 <= row_x0;
    row.y <= row_y;
    row.slot <= row_bank;
    row.block_first <= (row_issue_index[1:0] == 2'd0);
    row.block_last <= (row_issue_index[1:0] == 2'd3);
    row.cand_first <= (row_issue_index == 8'd0);
    row.cand_last <= row_issue_last;
    row.job_last <= (row_issue_cand == 4'd10);
    row.eligible <= row_eligible[row_issue_cand];
    row.lambda <= row_context.lambda;
    row.cand_bits <= row_mode_bits[row_issue_cand];
    row.coding_bits <= row_context.cfg.coding_bits;
    row.joint_sign <= row_context.cfg.joint_sign;
    row.tag <= row_context.tag;
    row_address <= row_issue_index;
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      headers_accepted <= 16'd0;
      results_sent <= 16'd0;
    end else begin
      if (header_accept) begin
        headers_accepted <= headers_accepted + 16'd1;
      end
      if (result_valid) begin
        results_sent <= results_sent + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Model parameters of the engine job are ready before its first model row
  assert property (@(posedge clk) disable iff (!rst_n)
    row.valid && row.cand == 4'd5 && row.cand_first |-> params_ready[row.slot]);

  // A new candidate group never cuts into a running one
  assert property (@(posedge clk) disable iff (!rst_n)
    (direct_start || linear_start) |-> !run_active);

  assert property (@(posedge clk) disable iff (!rst_n)
    !(direct_start && linear_start));

  // Job input follows the acceptance rules
  assert property (@(posedge clk) disable iff (!rst_n)
    header_accept |-> header_bank == next_bank && !loading);

  assert property (@(posedge clk) disable iff (!rst_n)
    luma_first |-> loading && ref_loaded && !engine_busy);

  assert property (@(posedge clk) disable iff (!rst_n)
    neighbours_done |-> loading && !ref_pending && !cclm_pending);

endmodule

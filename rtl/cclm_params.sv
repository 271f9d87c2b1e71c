// ============================================================================
// cclm_params.sv : linear-model parameter derivation
// ============================================================================

module cclm_params
  import tumut_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       start,
  input  logic       bank,
  input  logic       slot,
  input  logic [1:0] size,
  input  logic [6:0] avail_top,
  input  logic [6:0] avail_left,
  output logic       nbr_cclm_read_enable [2],
  output logic [6:0] nbr_cclm_address,
  input  logic [63:0] nbr_cclm_read_data [2],
  output logic       done,
  output model_set_t model_sets [2][6]
);

  typedef struct packed {
    logic [9:0] cr;
    logic [9:0] cb;
    logic [9:0] luma;
  } sample_t;

  typedef enum logic [2:0] {
    IDLE,
    PASS_SUMS,
    DIVIDE,
    PASS_CLASSES,
    FINISH
  } state_t;

  // Pass 2 waits this long after the last read of pass 1, so that its first
  // word arrives in the cycle the dividers finish. The arrival is checked
  // against mean_ready below.
  localparam logic [3:0] DIVIDE_WAIT = 4'd11;

  function automatic logic [3:0][5:0] spread_positions(input logic [6:0] count);
    logic [5:0] first;
    logic [5:0] step;
    first = 6'(count >> 3);
    step  = (count >> 2 == 7'd0) ? 6'd1 : 6'(count >> 2);
    spread_positions[0] = first;
    spread_positions[1] = first + step;
    spread_positions[2] = first + 6'(step << 1);
    spread_positions[3] = first + step + 6'(step << 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Job parameters
  // ---------------------------------------------------------------------------

  logic       job_bank;
  logic       job_slot;
  logic [6:0] job_top;
  logic [6:0] job_left;
  logic [6:0] block_size;
  logic [6:0] top_count_both;
  logic [6:0] left_count_both;
  logic [7:0] candidate_available;

  logic [6:0]      start_block_size;
  logic            start_top_on;
  logic            start_left_on;
  logic [3:0][5:0] start_spread_block;
  logic [3:0][5:0] start_spread_top;
  logic [3:0][5:0] start_spread_left;
  logic [2:0][3:0][6:0] start_targets;

  assign start_block_size   = 7'd4 << size;
  assign start_top_on       = (avail_top != 7'd0);
  assign start_left_on      = (avail_left != 7'd0);
  assign start_spread_block = spread_positions(start_block_size);
  assign start_spread_top   = spread_positions(avail_top);
  assign start_spread_left  = spread_positions(avail_left);

  // Four-point positions as nbr_cclm addresses {left, position}
  always_comb begin
    for (int point = 0; point < 4; point++) begin
      if (start_top_on && start_left_on) begin
        start_targets[0][point] = {point >= 2, 6'(start_block_size >> 2)
                                  + ((point % 2 == 1) ? 6'(start_block_size >> 1) : 6'd0)};
      end else begin
        start_targets[0][point] = {start_left_on, start_spread_block[point]};
      end
      start_targets[1][point] = {1'b1, start_spread_left[point]};
      start_targets[2][point] = {1'b0, start_spread_top[point]};
    end
  end

  logic [2:0][3:0][6:0] point_targets;

  always_ff @(posedge clk) begin
    if (start) begin
      job_bank        <= bank;
      job_slot        <= slot;
      job_top         <= avail_top;
      job_left        <= avail_left;
      block_size      <= start_block_size;
      top_count_both  <= start_top_on ? start_block_size : 7'd0;
      left_count_both <= start_left_on ? start_block_size : 7'd0;
      point_targets   <= start_targets;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_available <= '0;
    end else if (start) begin
      candidate_available <= {2'b00, start_top_on, start_left_on, start_top_on | start_left_on,
                              start_top_on, start_left_on, start_top_on | start_left_on};
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  state_t     state;
  logic [6:0] read_index;
  logic [3:0] wait_count;
  logic       read_last;
  logic       final_write;

  assign read_last = (read_index == 7'((block_size << 2) - 7'd1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      read_index <= 7'd0;
      wait_count <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          read_index <= 7'd0;
          if (start) begin
            state <= PASS_SUMS;
          end
        end
        PASS_SUMS: begin
          read_index <= read_index + 7'd1;
          if (read_last) begin
            state      <= DIVIDE;
            read_index <= 7'd0;
            wait_count <= DIVIDE_WAIT;
          end
        end
        DIVIDE: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd1) begin
            state <= PASS_CLASSES;
          end
        end
        PASS_CLASSES: begin
          read_index <= read_index + 7'd1;
          if (read_last) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (final_write) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------

  // Top positions 0..2N-1 first, then left 0..2N-1, in both passes
  logic       issue_valid;
  logic       issue_left;
  logic [5:0] issue_position;
  logic [6:0] issue_address;
  logic [2:0] issue_member;
  logic [11:0] issue_capture;

  assign issue_valid    = (state == PASS_SUMS) || (state == PASS_CLASSES);
  assign issue_left     = ((read_index & (block_size << 1)) != 7'd0);
  assign issue_position = 6'(read_index & ((block_size << 1) - 7'd1));
  assign issue_address  = {issue_left, issue_position};

  // Two-model set membership of candidates 8, 9 and 10
  assign issue_member[0] = issue_left ? (left_count_both != 7'd0) && ({1'b0, issue_position} < block_size)
                                      : (top_count_both != 7'd0) && ({1'b0, issue_position} < block_size);
  assign issue_member[1] = issue_left && ({1'b0, issue_position} < job_left);
  assign issue_member[2] = !issue_left && ({1'b0, issue_position} < job_top);

  always_comb begin
    for (int candidate = 0; candidate < 3; candidate++) begin
      for (int point = 0; point < 4; point++) begin
        issue_capture[candidate * 4 + point] = (state == PASS_SUMS)
                                               && candidate_available[candidate]
                                               && (issue_address == point_targets[candidate][point]);
      end
    end
  end

  // Read stage and the two cycles to the wrapper's data
  logic        read_valid  [3];
  logic        read_pass   [3];
  logic        read_final  [3];
  logic [2:0]  read_member [3];
  logic [11:0] read_capture [3];
  logic        read_enable_bank [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        read_valid[stage] <= 1'b0;
      end
      read_enable_bank[0] <= 1'b0;
      read_enable_bank[1] <= 1'b0;
    end else begin
      read_valid[0]       <= issue_valid;
      read_valid[1]       <= read_valid[0];
      read_valid[2]       <= read_valid[1];
      read_enable_bank[0] <= issue_valid && !job_bank;
      read_enable_bank[1] <= issue_valid && job_bank;
    end
  end

  always_ff @(posedge clk) begin
    nbr_cclm_address <= issue_address;
    read_pass[0]     <= (state == PASS_CLASSES);
    read_final[0]    <= read_last;
    read_member[0]   <= issue_member;
    read_capture[0]  <= issue_capture;
    for (int stage = 1; stage < 3; stage++) begin
      read_pass[stage]    <= read_pass[stage-1];
      read_final[stage]   <= read_final[stage-1];
      read_member[stage]  <= read_member[stage-1];
      read_capture[stage] <= read_capture[stage-1];
    end
  end

  assign nbr_cclm_read_enable[0] = read_enable_bank[0];
  assign nbr_cclm_read_enable[1] = read_enable_bank[1];

  // Only the ten low bits of each 16-bit container carry data
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  sample_t     read_sample;

  assign read_word        = nbr_cclm_read_data[job_bank];
  assign read_sample.luma = read_word[9:0];
  assign read_sample.cb   = read_word[25:16];
  assign read_sample.cr   = read_word[41:32];

  logic sums_arrive;
  logic classes_arrive;

  assign sums_arrive    = read_valid[2] && !read_pass[2];
  assign classes_arrive = read_valid[2] && read_pass[2];

  // ---------------------------------------------------------------------------
  // Pass 1: sums and four-point capture
  // ---------------------------------------------------------------------------

  logic [2:0][15:0] luma_sums;
  logic             sums_done;

  always_ff @(posedge clk) begin
    if (start) begin
      luma_sums <= '0;
    end else if (sums_arrive) begin
      for (int candidate = 0; candidate < 3; candidate++) begin
        if (read_member[2][candidate]) begin
          luma_sums[candidate] <= luma_sums[candidate] + 16'(read_sample.luma);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sums_done <= 1'b0;
    end else begin
      sums_done <= sums_arrive && read_final[2];
    end
  end

  sample_t points [3][4];

  always_ff @(posedge clk) begin
    if (sums_arrive) begin
      for (int candidate = 0; candidate < 3; candidate++) begin
        for (int point = 0; point < 4; point++) begin
          if (read_capture[2][candidate * 4 + point]) begin
            points[candidate][point] <= read_sample;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Means of the two-model sets
  // ---------------------------------------------------------------------------

  logic [2:0][6:0] sample_counts;
  logic [2:0]      mean_done;
  logic [2:0][9:0] means;
  logic            mean_ready;

  assign sample_counts[0] = top_count_both + left_count_both;
  assign sample_counts[1] = job_left;
  assign sample_counts[2] = job_top;

  for (genvar candidate = 0; candidate < 3; candidate++) begin : g_mean
    mean_divider u_mean_divider (
      .clk      (clk),
      .rst_n    (rst_n),
      .start    (sums_done),
      .dividend (luma_sums[candidate]),
      .divisor  (sample_counts[candidate]),
      .done     (mean_done[candidate]),
      .quotient (means[candidate])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mean_ready <= 1'b0;
    end else if (start) begin
      mean_ready <= 1'b0;
    end else if (&mean_done) begin
      mean_ready <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Four-point grouping of candidates 5 to 7
  // ---------------------------------------------------------------------------

  logic [1:0] sort_count;
  logic       sort_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sort_count <= 2'd0;
      sort_issue <= 1'b0;
    end else if (sums_done) begin
      sort_count <= 2'd0;
      sort_issue <= 1'b1;
    end else if (sort_issue) begin
      sort_count <= sort_count + 2'd1;
      sort_issue <= (sort_count != 2'd2);
    end
  end

  logic [4:0] sort_valid;
  logic [1:0] sort_candidate [5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sort_valid <= '0;
    end else begin
      sort_valid <= {sort_valid[3:0], sort_issue};
    end
  end

  always_ff @(posedge clk) begin
    sort_candidate[0] <= sort_count;
    for (int stage = 1; stage < 5; stage++) begin
      sort_candidate[stage] <= sort_candidate[stage-1];
    end
  end

  // Pick the candidate's points
  sample_t picked [4];

  always_ff @(posedge clk) begin
    case (sort_count)
      2'd0:    picked <= points[0];
      2'd1:    picked <= points[1];
      default: picked <= points[2];
    endcase
  end

  // Order each pair
  sample_t low_pair [2];
  sample_t high_pair [2];

  always_ff @(posedge clk) begin
    if (picked[0].luma > picked[2].luma) begin
      low_pair[0] <= picked[2];
      low_pair[1] <= picked[0];
    end else begin
      low_pair[0] <= picked[0];
      low_pair[1] <= picked[2];
    end
    if (picked[1].luma > picked[3].luma) begin
      high_pair[0] <= picked[3];
      high_pair[1] <= picked[1];
    end else begin
      high_pair[0] <= picked[1];
      high_pair[1] <= picked[3];
    end
  end

  // Exchange the pairs
  sample_t low_swapped [2];
  sample_t high_swapped [2];

  always_ff @(posedge clk) begin
    if (low_pair[0].luma > high_pair[1].luma) begin
      low_swapped  <= high_pair;
      high_swapped <= low_pair;
    end else begin
      low_swapped  <= low_pair;
      high_swapped <= high_pair;
    end
  end

  // Exchange the inner points
  sample_t low_final [2];
  sample_t high_final [2];

  always_ff @(posedge clk) begin
    low_final[0]  <= low_swapped[0];
    high_final[1] <= high_swapped[1];
    if (low_swapped[1].luma > high_swapped[0].luma) begin
      low_final[1]  <= high_swapped[0];
      high_final[0] <= low_swapped[1];
    end else begin
      low_final[1]  <= low_swapped[1];
      high_final[0] <= high_swapped[0];
    end
  end

  // Rounded averages
  function automatic logic [9:0] average(input logic [9:0] first, input logic [9:0] second);
    average = 10'(({1'b0, first} + {1'b0, second} + 11'd1) >> 1);
  endfunction

  sample_t four_point_min;
  sample_t four_point_max;

  always_ff @(posedge clk) begin
    four_point_min.luma <= average(low_final[0].luma, low_final[1].luma);
    four_point_min.cb   <= average(low_final[0].cb, low_final[1].cb);
    four_point_min.cr   <= average(low_final[0].cr, low_final[1].cr);
    four_point_max.luma <= average(high_final[0].luma, high_final[1].luma);
    four_point_max.cb   <= average(high_final[0].cb, high_final[1].cb);
    four_point_max.cr   <= average(high_final[0].cr, high_final[1].cr);
  end

  // ---------------------------------------------------------------------------
  // Pass 2: class extremes of candidates 8 to 10
  // ---------------------------------------------------------------------------

  logic       class_valid;
  logic       class_final;
  logic [2:0] class_member;
  logic [2:0] class_high;
  sample_t    class_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_valid <= 1'b0;
    end else begin
      class_valid <= classes_arrive;
    end
  end

  always_ff @(posedge clk) begin
    class_final  <= read_final[2];
    class_member <= read_member[2];
    class_sample <= read_sample;
    for (int candidate = 0; candidate < 3; candidate++) begin
      class_high[candidate] <= (read_sample.luma > means[candidate]);
    end
  end

  // Strict compares keep the first sample of equal luma
  sample_t    class_min  [3][2];
  sample_t    class_max  [3][2];
  logic [2:0][1:0] class_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_seen <= '0;
    end else if (start) begin
      class_seen <= '0;
    end else if (class_valid) begin
      for (int candidate = 0; candidate < 3; candidate++) begin
        if (class_member[candidate]) begin
          class_seen[candidate][class_high[candidate]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (class_valid) begin
      for (int candidate = 0; candidate < 3; candidate++) begin
        for (int group = 0; group < 2; group++) begin
          if (class_member[candidate] && (class_high[candidate] == 1'(group))) begin
            if (!class_seen[candidate][group] || (class_sample.luma < class_min[candidate][group].luma)) begin
              class_min[candidate][group] <= class_sample;
            end
            if (!class_seen[candidate][group] || (class_sample.luma > class_max[candidate][group].luma)) begin
              class_max[candidate][group] <= class_sample;
            end
          end
        end
      end
    end
  end

  // Issue the six class models, class 1 falling back to class 0 when empty
  logic       pair_issue;
  logic [2:0] pair_count;
  logic [1:0] pair_candidate;
  logic       pair_high;
  logic       pair_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_issue <= 1'b0;
      pair_count <= 3'd0;
    end else if (class_valid && class_final) begin
      pair_issue <= 1'b1;
      pair_count <= 3'd0;
    end else if (pair_issue) begin
      pair_count <= pair_count + 3'd1;
      pair_issue <= (pair_count != 3'd5);
    end
  end

  sample_t pair_min [2];
  sample_t pair_max [2];
  logic    pair_seen_high;

  always_comb begin
    case (pair_count[2:1])
      2'd0: begin
        pair_candidate = 2'd0;
        pair_min       = class_min[0];
        pair_max       = class_max[0];
        pair_seen_high = class_seen[0][1];
      end
      2'd1: begin
        pair_candidate = 2'd1;
        pair_min       = class_min[1];
        pair_max       = class_max[1];
        pair_seen_high = class_seen[1][1];
      end
      default: begin
        pair_candidate = 2'd2;
        pair_min       = class_min[2];
        pair_max       = class_max[2];
        pair_seen_high = class_seen[2][1];
      end
    endcase
  end

  assign pair_high   = pair_count[0];
  assign pair_source = pair_high && pair_seen_high;

  // ---------------------------------------------------------------------------
  // Slope derivation, one unit per plane
  // ---------------------------------------------------------------------------

  // Tag: one-model flag, high class, candidate 0..5 (candidate 5..10)
  logic       slope_valid;
  logic [4:0] slope_tag;
  sample_t    slope_min;
  sample_t    slope_max;

  always_comb begin
    if (sort_valid[4]) begin
      slope_valid = 1'b1;
      slope_tag   = {1'b1, 1'b0, 1'b0, sort_candidate[4]};
      slope_min   = four_point_min;
      slope_max   = four_point_max;
    end else begin
      slope_valid = pair_issue;
      slope_tag   = {1'b0, pair_high, 3'(pair_candidate) + 3'd3};
      slope_min   = pair_min[pair_source];
      slope_max   = pair_max[pair_source];
    end
  end

  logic          result_valid;
  logic [4:0]    result_tag;
  linear_model_t result_cb;
  linear_model_t result_cr;
  logic          result_cr_valid;
  logic [4:0]    result_cr_tag;

  slope_divider #(.TAG_BITS(5)) u_slope_cb (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (slope_valid),
    .in_tag     (slope_tag),
    .min_luma   (slope_min.luma),
    .max_luma   (slope_max.luma),
    .min_chroma (slope_min.cb),
    .max_chroma (slope_max.cb),
    .out_valid  (result_valid),
    .out_tag    (result_tag),
    .model      (result_cb)
  );

  slope_divider #(.TAG_BITS(5)) u_slope_cr (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (slope_valid),
    .in_tag     (slope_tag),
    .min_luma   (slope_min.luma),
    .max_luma   (slope_max.luma),
    .min_chroma (slope_min.cr),
    .max_chroma (slope_max.cr),
    .out_valid  (result_cr_valid),
    .out_tag    (result_cr_tag),
    .model      (result_cr)
  );

  // ---------------------------------------------------------------------------
  // Parameter sets
  // ---------------------------------------------------------------------------

  logic       result_one_model;
  logic       result_high;
  logic [2:0] result_candidate;
  logic       result_write;
  logic [9:0] result_mean;

  assign result_one_model = result_tag[4];
  assign result_high      = result_tag[3];
  assign result_candidate = result_tag[2:0];
  assign result_write     = result_valid && candidate_available[result_candidate];

  always_comb begin
    case (result_candidate)
      3'd3:    result_mean = means[0];
      3'd4:    result_mean = means[1];
      3'd5:    result_mean = means[2];
      default: result_mean = 10'd1023;
    endcase
  end
  assign final_write      = result_valid && (result_tag == 5'b01101);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= final_write;
    end
  end

  for (genvar slot_index = 0; slot_index < 2; slot_index++) begin : g_slot
    logic       slot_enable;
    logic       slot_clock;
    model_set_t slot_sets [6];

    // The gate stays open in reset so the synchronous clear reaches the sets
    assign slot_enable = !rst_n || (result_write && (job_slot == slot_index));

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (slot_enable),
      .scan_en   (scan_en),
      .gated_clk (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      if (!rst_n) begin
        for (int candidate = 0; candidate < 6; candidate++) begin
          slot_sets[candidate] <= '0;
        end
      end else if (result_write && (job_slot == slot_index)) begin
        if (result_one_model) begin
          slot_sets[result_candidate].mean    <= result_mean;
          slot_sets[result_candidate].cb_low  <= result_cb;
          slot_sets[result_candidate].cb_high <= result_cb;
          slot_sets[result_candidate].cr_low  <= result_cr;
          slot_sets[result_candidate].cr_high <= result_cr;
        end else if (!result_high) begin
          slot_sets[result_candidate].mean    <= result_mean;
          slot_sets[result_candidate].cb_low  <= result_cb;
          slot_sets[result_candidate].cr_low  <= result_cr;
        end else begin
          slot_sets[result_candidate].cb_high <= result_cb;
          slot_sets[result_candidate].cr_high <= result_cr;
        end
      end
    end

    for (genvar candidate = 0; candidate < 6; candidate++) begin : g_set
      assign model_sets[slot_index][candidate] = slot_sets[candidate];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!start || state == IDLE)
        else $error("cclm_params: start while busy");
      assert (!(sort_valid[4] && pair_issue))
        else $error("cclm_params: slope issue collision");
      assert (!classes_arrive || mean_ready || (&mean_done))
        else $error("cclm_params: class pass ahead of the mean");
      assert (!result_valid || (result_cr_valid && result_cr_tag == result_tag))
        else $error("cclm_params: plane results out of step");
    end
  end

endmodule

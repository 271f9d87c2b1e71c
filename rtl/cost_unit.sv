// ============================================================================
// cost_unit.sv : SATD streams and candidate cost
// ============================================================================

module cost_unit
  import tumut_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  // Only the flags, tags and rate fields of the row are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  row_control_t     row,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0][9:0]  pred_cb,
  input  logic [3:0][9:0]  pred_cr,
  input  logic [3:0][9:0]  orig_cb,
  input  logic [3:0][9:0]  orig_cr,
  output logic             cost_valid,
  output candidate_cost_t  cost
);

  // Row flags carried with the residuals
  typedef struct packed {
    logic [1:0] line;
    logic       block_last;
    logic       cand_first;
    logic       cand_last;
    logic [3:0] cand;
    logic       eligible;
    logic       job_last;
    logic [5:0] tag;
  } row_flags_t;

  // Block flags carried with the SATD
  typedef struct packed {
    logic            first;
    logic            last;
    logic [3:0]      cand;
    logic            eligible;
    logic            job_last;
    logic [5:0]      tag;
    logic [3:0][14:0] rate;
  } block_flags_t;

  // ==========================================================================
  // Stage 1: residuals and rate bits
  // ==========================================================================

  logic                s1_valid;
  row_flags_t          s1_flags;
  logic                s1_sign;
  logic signed [10:0]  s1_residual_cb [4];
  logic signed [10:0]  s1_residual_cr [4];
  logic [15:0]         s1_lambda;
  logic [3:0][6:0]     s1_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= row.valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_flags.line       <= row.y[1:0];
    s1_flags.block_last <= row.block_last;
    s1_flags.cand_first <= row.cand_first;
    s1_flags.cand_last  <= row.cand_last;
    s1_flags.cand       <= row.cand;
    s1_flags.eligible   <= row.eligible;
    s1_flags.job_last   <= row.job_last;
    s1_flags.tag        <= row.tag;
    s1_sign             <= row.joint_sign;
    s1_lambda           <= row.lambda;

    for (int lane = 0; lane < LANES; lane++) begin
      s1_residual_cb[lane] <= 11'(orig_cb[lane]) - 11'(pred_cb[lane]);
      s1_residual_cr[lane] <= 11'(orig_cr[lane]) - 11'(pred_cr[lane]);
    end

    for (int coding = 0; coding < 4; coding++) begin
      s1_bits[coding] <= 7'(row.cand_bits) + 7'(row.coding_bits[coding]);
    end
  end

  // ==========================================================================
  // Stage 2: joint residuals and rate products
  // ==========================================================================

  // Residual planes: rCb, rCr, d1, d2, d3
  logic                s2_valid;
  row_flags_t          s2_flags;
  logic signed [11:0]  s2_plane [5][4];
  logic [3:0][19:0]    s2_product_low;
  logic [3:0][18:0]    s2_product_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  // The joint sign and the halving are folded into the operand and the carry
  // in, so each joint residual is a single adder. With s = -1, -((-r) >> 1)
  // equals (r >> 1) + r[0].
  for (genvar lane = 0; lane < LANES; lane++) begin : g_joint
    logic signed [11:0] cb;
    logic signed [11:0] cr;
    logic signed [11:0] half_cb;
    logic signed [11:0] half_cr;
    logic               odd_cb;
    logic               odd_cr;

    assign cb      = 12'(s1_residual_cb[lane]);
    assign cr      = 12'(s1_residual_cr[lane]);
    assign half_cb = cb >>> 1;
    assign half_cr = cr >>> 1;
    assign odd_cb  = cb[0];
    assign odd_cr  = cr[0];

    always_ff @(posedge clk) begin
      s2_plane[0][lane] <= cb;
      s2_plane[1][lane] <= cr;
      if (s1_sign) begin
        s2_plane[2][lane] <= cr + half_cb + 12'(odd_cb);
        s2_plane[3][lane] <= cr + cb;
        s2_plane[4][lane] <= cb + half_cr + 12'(odd_cr);
      end else begin
        s2_plane[2][lane] <= cr + ~half_cb + 12'd1;
        s2_plane[3][lane] <= cr + ~cb + 12'd1;
        s2_plane[4][lane] <= cb + ~half_cr + 12'd1;
      end
    end
  end

  // Rate multiply split into two partial products
  always_ff @(posedge clk) begin
    s2_flags <= s1_flags;
    for (int coding = 0; coding < 4; coding++) begin
      s2_product_low[coding]  <= 20'(s1_lambda) * 20'(s1_bits[coding][3:0]);
      s2_product_high[coding] <= 19'(s1_lambda) * 19'(s1_bits[coding][6:4]);
    end
  end

  // ==========================================================================
  // Stage 3: row transform into the row buffers, rate
  // ==========================================================================

  logic          s3_valid;
  block_flags_t  s3_flags;
  logic          first_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid && s2_flags.block_last;
    end
  end

  // Remember at row 0 whether this block opens its candidate
  always_ff @(posedge clk) begin
    if (s2_valid && s2_flags.line == 2'd0) begin
      first_block <= s2_flags.cand_first;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid && s2_flags.block_last) begin
      s3_flags.first    <= first_block;
      s3_flags.last     <= s2_flags.cand_last;
      s3_flags.cand     <= s2_flags.cand;
      s3_flags.eligible <= s2_flags.eligible;
      s3_flags.job_last <= s2_flags.job_last;
      s3_flags.tag      <= s2_flags.tag;
      for (int coding = 0; coding < 4; coding++) begin
        s3_flags.rate[coding] <= 15'((23'(s2_product_low[coding])
                                    + (23'(s2_product_high[coding]) << 4)) >> 8);
      end
    end
  end

  // ==========================================================================
  // Stages 4 to 6: SATD streams
  // ==========================================================================

  logic [17:0] satd [5];

  for (genvar plane = 0; plane < 5; plane++) begin : g_stream
    satd_stream u_stream (
      .clk         (clk),
      .scan_en     (scan_en),
      .line_valid  (s2_valid),
      .line        (s2_flags.line),
      .residual    (s2_plane[plane]),
      .block_ready (s3_valid),
      .satd        (satd[plane])
    );
  end

  logic          s4_valid;
  logic          s5_valid;
  logic          s6_valid;
  block_flags_t  s4_flags;
  block_flags_t  s5_flags;
  block_flags_t  s6_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_flags <= s3_flags;
    s5_flags <= s4_flags;
    s6_flags <= s5_flags;
  end

  // ==========================================================================
  // Stages 7 and 8: coding costs and choice
  // ==========================================================================

  cost_select u_select (
    .clk         (clk),
    .rst_n       (rst_n),
    .block_valid (s6_valid),
    .block_first (s6_flags.first),
    .block_last  (s6_flags.last),
    .satd        (satd),
    .rate        (s6_flags.rate),
    .cand        (s6_flags.cand),
    .eligible    (s6_flags.eligible),
    .job_last    (s6_flags.job_last),
    .tag         (s6_flags.tag),
    .cost_valid  (cost_valid),
    .cost        (cost)
  );

endmodule

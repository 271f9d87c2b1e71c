// ============================================================================
// cost_select.sv : coding costs and best coding per candidate
// ============================================================================

module cost_select
  import tumut_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  block_valid,
  input  logic                  block_first,
  input  logic                  block_last,
  input  logic [17:0]           satd [5],
  input  logic [3:0][14:0]      rate,
  input  logic [3:0]            cand,
  input  logic                  eligible,
  input  logic                  job_last,
  input  logic [5:0]            tag,
  output logic                  cost_valid,
  output candidate_cost_t       cost
);

  localparam logic [COST_BITS-1:0] COST_MAX = '1;

  // Streams of each coding: separate, joint Cr half, joint Cr full, joint Cb half
  localparam int FIRST_STREAM  [4] = '{0, 0, 0, 1};
  localparam int SECOND_STREAM [4] = '{1, 2, 3, 4};

  // ==========================================================================
  // Coding cost accumulators
  // ==========================================================================

  // Every term is non-negative, so min(min(Sa, M) + min(Sb, M), M) equals
  // min(Sa + Sb, M) and adding the rate last equals starting from it. One
  // sticky saturating sum per coding therefore gives the staged saturation
  // of streams, distortion and cost.
  logic [COST_BITS-1:0] coding_cost [4];
  logic                 total_valid;
  logic [3:0]           total_cand;
  logic                 total_eligible;
  logic                 total_job_last;
  logic [5:0]           total_tag;

  for (genvar coding = 0; coding < 4; coding++) begin : g_coding
    logic [COST_BITS-1:0] base;
    logic [COST_BITS:0]   sum;

    assign base = block_first ? COST_BITS'(rate[coding]) : coding_cost[coding];
    assign sum  = (COST_BITS+1)'(base)
                + (COST_BITS+1)'(satd[FIRST_STREAM[coding]])
                + (COST_BITS+1)'(satd[SECOND_STREAM[coding]]);

    always_ff @(posedge clk) begin
      if (block_valid) begin
        coding_cost[coding] <= sum[COST_BITS] ? COST_MAX : sum[COST_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= block_valid && block_last;
    end
  end

  always_ff @(posedge clk) begin
    if (block_valid && block_last) begin
      total_cand     <= cand;
      total_eligible <= eligible;
      total_job_last <= job_last;
      total_tag      <= tag;
    end
  end

  // ==========================================================================
  // Least cost, lowest coding on ties
  // ==========================================================================

  // All six comparisons run side by side to keep one comparator per stage
  logic       below [4][4];
  logic [3:0] winner;
  logic [1:0] best_coding;

  for (genvar first = 0; first < 4; first++) begin : g_compare_row
    for (genvar second = 0; second < 4; second++) begin : g_compare
      if (first < second) begin : g_lower
        assign below[first][second] = coding_cost[first] <= coding_cost[second];
      end else if (first > second) begin : g_higher
        assign below[first][second] = coding_cost[first] < coding_cost[second];
      end else begin : g_self
        assign below[first][second] = 1'b1;
      end
    end
  end

  for (genvar coding = 0; coding < 4; coding++) begin : g_winner
    assign winner[coding] = below[coding][0] && below[coding][1]
                         && below[coding][2] && below[coding][3];
  end

  always_comb begin
    best_coding = 2'd3;
    for (int coding = 2; coding >= 0; coding--) begin
      if (winner[coding]) begin
        best_coding = 2'(coding);
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= total_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (total_valid) begin
      cost.cand     <= total_cand;
      cost.coding   <= best_coding;
      cost.cost     <= coding_cost[best_coding];
      cost.eligible <= total_eligible;
      cost.job_last <= total_job_last;
      cost.tag      <= total_tag;
    end
  end

endmodule

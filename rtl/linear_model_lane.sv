// ============================================================================
// linear_model_lane.sv : linear-model prediction of one lane
// ============================================================================

module linear_model_lane
  import tumut_pkg::*;
(
  input  logic                    clk,
  // Cycle t+2
  input  logic [9:0]              luma,
  input  logic [9:0]              mean,
  // Cycle t+3 and t+4, indexed [plane][class]
  input  linear_model_t [1:0][1:0] models_multiply,
  input  linear_model_t [1:0][1:0] models_offset,
  // Cycle t+4
  output logic [1:0][9:0]         pred
);

  localparam int PLANES = 2;

  // ==========================================================================
  // Stage t+3: class and product
  // ==========================================================================

  logic [9:0] s3_luma;
  logic       s3_high;

  always_ff @(posedge clk) begin
    s3_luma <= luma;
    s3_high <= luma > mean;
  end

  logic signed [15:0] product [PLANES];

  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      logic signed [4:0] slope;

      slope = models_multiply[plane][s3_high].a;
      product[plane] = $signed({6'd0, s3_luma}) * 16'(slope);
    end
  end

  // ==========================================================================
  // Stage t+4: shift, offset and clip
  // ==========================================================================

  logic signed [15:0] s4_product [PLANES];
  logic                    s4_high;

  always_ff @(posedge clk) begin
    s4_product <= product;
    s4_high    <= s3_high;
  end

  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      logic [3:0]         shift;
      logic signed [14:0] offset;
      logic signed [15:0] shifted;
      logic signed [16:0] value;

      shift   = models_offset[plane][s4_high].k;
      offset  = models_offset[plane][s4_high].b;
      shifted = s4_product[plane] >>> shift;
      value   = 17'(shifted) + 17'(offset);

      if (value < 0) begin
        pred[plane] = 10'd0;
      end else if (value > 17'sd1023) begin
        pred[plane] = 10'd1023;
      end else begin
        pred[plane] = 10'(value);
      end
    end
  end

endmodule

// ============================================================================
// slope_divider.sv : pipelined linear-model slope and offset
// ============================================================================

module slope_divider
  import tumut_pkg::*;
#(
  parameter int TAG_BITS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [9:0]          min_luma,
  input  logic [9:0]          max_luma,
  input  logic [9:0]          min_chroma,
  input  logic [9:0]          max_chroma,
  output logic                out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output linear_model_t       model
);

  localparam int STAGES = 11;

  // Reciprocal table, entries already ORed with 8
  localparam logic [15:0][3:0] DIV_SIG = {
    4'd8,  4'd9,  4'd9,  4'd9,  4'd9,  4'd10, 4'd10, 4'd11,
    4'd11, 4'd12, 4'd12, 4'd13, 4'd13, 4'd14, 4'd15, 4'd8
  };

  function automatic logic [3:0] floor_log2(input logic [9:0] value);
    floor_log2 = 4'd0;
    for (int bit_index = 1; bit_index < 10; bit_index++) begin
      if (value[bit_index]) begin
        floor_log2 = 4'(bit_index);
      end
    end
  endfunction

  // Valid and tag chain
  logic [STAGES-1:0]               valid_chain;
  logic [STAGES-1:0][TAG_BITS-1:0] tag_chain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_chain <= '0;
    end else begin
      valid_chain <= {valid_chain[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_chain <= {tag_chain[STAGES-2:0], in_tag};
  end

  assign out_valid = valid_chain[STAGES-1];
  assign out_tag   = tag_chain[STAGES-1];

  // Stage 1: operands
  logic [9:0] s1_min_luma;
  logic [9:0] s1_max_luma;
  logic [9:0] s1_min_chroma;
  logic [9:0] s1_max_chroma;

  always_ff @(posedge clk) begin
    s1_min_luma   <= min_luma;
    s1_max_luma   <= max_luma;
    s1_min_chroma <= min_chroma;
    s1_max_chroma <= max_chroma;
  end

  // Stage 2: differences
  logic [9:0]         s2_diff;
  logic signed [10:0] s2_diff_chroma;
  logic [9:0]         s2_min_luma;
  logic [9:0]         s2_min_chroma;

  always_ff @(posedge clk) begin
    s2_diff        <= s1_max_luma - s1_min_luma;
    s2_diff_chroma <= $signed({1'b0, s1_max_chroma}) - $signed({1'b0, s1_min_chroma});
    s2_min_luma    <= s1_min_luma;
    s2_min_chroma  <= s1_min_chroma;
  end

  // Stage 3: leading one of diff, magnitude of diffC
  logic [9:0]         s3_diff;
  logic [3:0]         s3_log_diff;
  logic               s3_flat;
  logic [9:0]         s3_abs_chroma;
  logic signed [10:0] s3_diff_chroma;
  logic [9:0]         s3_min_luma;
  logic [9:0]         s3_min_chroma;

  always_ff @(posedge clk) begin
    s3_diff        <= s2_diff;
    s3_log_diff    <= floor_log2(s2_diff);
    s3_flat        <= (s2_diff == 10'd0);
    s3_abs_chroma  <= s2_diff_chroma[10] ? 10'(-s2_diff_chroma) : s2_diff_chroma[9:0];
    s3_diff_chroma <= s2_diff_chroma;
    s3_min_luma    <= s2_min_luma;
    s3_min_chroma  <= s2_min_chroma;
  end

  // Stage 4: normalized mantissa and chroma shift
  logic [3:0]  s3_norm;
  logic [3:0]  s4_norm;
  logic [3:0]  s4_log_diff;
  logic [3:0]  s4_shift_chroma;
  logic               s4_flat;
  logic signed [10:0] s4_diff_chroma;
  logic [9:0]         s4_min_luma;
  logic [9:0]         s4_min_chroma;

  assign s3_norm = 4'({s3_diff, 4'b0000} >> s3_log_diff);

  always_ff @(posedge clk) begin
    s4_norm         <= s3_norm;
    s4_log_diff     <= s3_log_diff;
    s4_shift_chroma <= (s3_abs_chroma == 10'd0) ? 4'd0 : floor_log2(s3_abs_chroma) + 4'd1;
    s4_flat         <= s3_flat;
    s4_diff_chroma  <= s3_diff_chroma;
    s4_min_luma     <= s3_min_luma;
    s4_min_chroma   <= s3_min_chroma;
  end

  // Stage 5: table lookup and raw shift
  logic [3:0]         s5_reciprocal;
  logic signed [5:0]  s5_shift;
  logic [3:0]         s5_shift_chroma;
  logic               s5_flat;
  logic signed [10:0] s5_diff_chroma;
  logic [9:0]         s5_min_luma;
  logic [9:0]         s5_min_chroma;

  always_ff @(posedge clk) begin
    s5_reciprocal   <= DIV_SIG[s4_norm];
    s5_shift        <= 6'sd3 + $signed({2'b00, s4_log_diff}) + $signed({5'd0, s4_norm != 4'd0})
                       - $signed({2'b00, s4_shift_chroma});
    s5_shift_chroma <= s4_shift_chroma;
    s5_flat         <= s4_flat;
    s5_diff_chroma  <= s4_diff_chroma;
    s5_min_luma     <= s4_min_luma;
    s5_min_chroma   <= s4_min_chroma;
  end

  // Stage 6: diffC times reciprocal
  logic signed [15:0] s6_product;
  logic [3:0]         s6_shift_chroma;
  logic signed [5:0]  s6_shift;
  logic               s6_flat;
  logic [9:0]         s6_min_luma;
  logic [9:0]         s6_min_chroma;

  always_ff @(posedge clk) begin
    s6_product      <= 16'(s5_diff_chroma) * $signed({12'd0, s5_reciprocal});
    s6_shift_chroma <= s5_shift_chroma;
    s6_shift        <= s5_shift;
    s6_flat         <= s5_flat;
    s6_min_luma     <= s5_min_luma;
    s6_min_chroma   <= s5_min_chroma;
  end

  // Stage 7: rounding offset
  logic signed [15:0] s7_rounded;
  logic [3:0]         s7_shift_chroma;
  logic signed [5:0]  s7_shift;
  logic               s7_flat;
  logic [9:0]         s7_min_luma;
  logic [9:0]         s7_min_chroma;

  always_ff @(posedge clk) begin
    s7_rounded      <= s6_product + $signed(16'((17'd1 << s6_shift_chroma) >> 1));
    s7_shift_chroma <= s6_shift_chroma;
    s7_shift        <= s6_shift;
    s7_flat         <= s6_flat;
    s7_min_luma     <= s6_min_luma;
    s7_min_chroma   <= s6_min_chroma;
  end

  // Stage 8: slope shift and clamp
  logic signed [15:0] s7_slope;
  logic signed [4:0]  s8_slope;
  logic [3:0]         s8_shift;
  logic [9:0]         s8_min_luma;
  logic [9:0]         s8_min_chroma;

  assign s7_slope = s7_rounded >>> s7_shift_chroma;

  always_ff @(posedge clk) begin
    if (s7_flat) begin
      s8_slope <= 5'sd0;
      s8_shift <= 4'd0;
    end else if (s7_shift < 6'sd1) begin
      s8_shift <= 4'd1;
      if (s7_slope == 16'sd0) begin
        s8_slope <= 5'sd0;
      end else if (s7_slope[15]) begin
        s8_slope <= -5'sd15;
      end else begin
        s8_slope <= 5'sd15;
      end
    end else begin
      s8_slope <= s7_slope[4:0];
      s8_shift <= s7_shift[3:0];
    end
    s8_min_luma   <= s7_min_luma;
    s8_min_chroma <= s7_min_chroma;
  end

  // Stage 9: slope times minY
  logic signed [15:0] s9_offset;
  logic signed [4:0]  s9_slope;
  logic [3:0]         s9_shift;
  logic [9:0]         s9_min_chroma;

  always_ff @(posedge clk) begin
    s9_offset     <= 16'(s8_slope) * $signed({6'd0, s8_min_luma});
    s9_slope      <= s8_slope;
    s9_shift      <= s8_shift;
    s9_min_chroma <= s8_min_chroma;
  end

  // Stage 10: offset shift
  logic signed [15:0] s10_offset;
  logic signed [4:0]  s10_slope;
  logic [3:0]         s10_shift;
  logic [9:0]         s10_min_chroma;

  always_ff @(posedge clk) begin
    s10_offset     <= s9_offset >>> s9_shift;
    s10_slope      <= s9_slope;
    s10_shift      <= s9_shift;
    s10_min_chroma <= s9_min_chroma;
  end

  // Stage 11: intercept
  logic signed [14:0] s10_intercept;

  assign s10_intercept = 15'($signed({6'd0, s10_min_chroma}) - s10_offset);

  always_ff @(posedge clk) begin
    model.a <= s10_slope;
    model.k <= s10_shift;
    model.b <= s10_intercept;
  end

endmodule

// ============================================================================
// prediction_lane.sv : weighted sum and boundary filter of one lane
// ============================================================================

module prediction_lane (
  input  logic                  clk,
  // Cycle t+2
  input  logic [1:0][9:0]       first_sample,
  input  logic [1:0][9:0]       second_sample,
  input  logic [1:0][9:0]       side_sample,
  input  logic [1:0][15:0]      offset,
  input  logic [6:0]            first_weight,
  input  logic [6:0]            second_weight,
  input  logic                  left_enable,
  input  logic [2:0]            left_shift,
  input  logic                  left_from_corner,
  input  logic                  top_enable,
  input  logic [2:0]            top_shift,
  input  logic                  top_from_corner,
  // Stable while the lane runs
  input  logic [1:0][9:0]       corner,
  // Cycle t+4
  output logic [1:0][9:0]       pred
);

  localparam int PLANES = 2;

  // ==========================================================================
  // Stage t+3: weighted sum, and the filter terms that do not need it
  // ==========================================================================

  logic [1:0][9:0]  s3_first;
  logic [1:0][9:0]  s3_second;
  logic [1:0][9:0]  s3_side;
  logic [1:0][15:0] s3_offset;
  logic [6:0]       s3_first_weight;
  logic [6:0]       s3_second_weight;
  logic             s3_left_enable;
  logic [2:0]       s3_left_shift;
  logic             s3_left_from_corner;
  logic             s3_top_enable;
  logic [2:0]       s3_top_shift;
  logic             s3_top_from_corner;

  always_ff @(posedge clk) begin
    s3_first            <= first_sample;
    s3_second           <= second_sample;
    s3_side             <= side_sample;
    s3_offset           <= offset;
    s3_first_weight     <= first_weight;
    s3_second_weight    <= second_weight;
    s3_left_enable      <= left_enable;
    s3_left_shift       <= left_shift;
    s3_left_from_corner <= left_from_corner;
    s3_top_enable       <= top_enable;
    s3_top_shift        <= top_shift;
    s3_top_from_corner  <= top_from_corner;
  end

  logic [1:0][9:0]         weighted;
  logic signed [1:0][17:0] filter_base;

  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      logic [15:0]        sum;
      logic signed [10:0] left_difference;
      logic signed [10:0] top_difference;
      logic signed [17:0] left_term;
      logic signed [17:0] top_term;

      // Every weighted sum is scaled to a total weight of 64
      sum = 16'(s3_first_weight) * 16'(s3_first[plane])
          + 16'(s3_second_weight) * 16'(s3_second[plane])
          + s3_offset[plane];
      weighted[plane] = 10'(sum >> 6);

      // Filter terms of the references and the corner
      left_difference = $signed({1'b0, s3_side[plane]})
                      - (s3_left_from_corner ? $signed({1'b0, corner[plane]}) : 11'sd0);
      top_difference  = $signed({1'b0, s3_first[plane]})
                      - (s3_top_from_corner ? $signed({1'b0, corner[plane]}) : 11'sd0);
      left_term = s3_left_enable ? 18'(left_difference) <<< s3_left_shift : 18'sd0;
      top_term  = s3_top_enable ? 18'(top_difference) <<< s3_top_shift : 18'sd0;
      filter_base[plane] = left_term + top_term + 18'sd32;
    end
  end

  // ==========================================================================
  // Stage t+4: boundary filter and clip
  // ==========================================================================

  logic [1:0][9:0]         s4_value;
  logic signed [1:0][17:0] s4_filter_base;
  logic                    s4_left_on_value;
  logic [2:0]              s4_left_shift;
  logic                    s4_top_on_value;
  logic [2:0]              s4_top_shift;

  always_ff @(posedge clk) begin
    s4_value         <= weighted;
    s4_filter_base   <= filter_base;
    s4_left_on_value <= s3_left_enable & ~s3_left_from_corner;
    s4_left_shift    <= s3_left_shift;
    s4_top_on_value  <= s3_top_enable & ~s3_top_from_corner;
    s4_top_shift     <= s3_top_shift;
  end

  // (64 pred + wL (left - pred) + wT (top - pred) + 32) >> 6 as one sum
  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      logic signed [17:0] left_value;
      logic signed [17:0] top_value;
      logic signed [17:0] total;
      logic signed [11:0] filtered;

      left_value = s4_left_on_value ? 18'(s4_value[plane]) << s4_left_shift : 18'sd0;
      top_value  = s4_top_on_value ? 18'(s4_value[plane]) << s4_top_shift : 18'sd0;
      total      = 18'({s4_value[plane], 6'd0}) - left_value - top_value + $signed(s4_filter_base[plane]);
      filtered   = 12'(total >>> 6);

      if (filtered < 0) begin
        pred[plane] = 10'd0;
      end else if (filtered > 12'sd1023) begin
        pred[plane] = 10'd1023;
      end else begin
        pred[plane] = 10'(filtered);
      end
    end
  end

endmodule

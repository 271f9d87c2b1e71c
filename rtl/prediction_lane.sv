// ============================================================================
// prediction_lane.sv : weighted sum and boundary filter of one lane
// ============================================================================

module prediction_lane (
  input  logic                  clk,
  // Cycle t+2
  input  logic [1:0][9:0]       first_sample,
  input  logic [1:0][9:0]       second_sample,
  input  logic [1:0][9:0]       side_sample,
  input  logic [1:0][16:0]      offset,
  input  logic [5:0]            first_weight,
  input  logic [5:0]            second_weight,
  input  logic [1:0]            sum_shift,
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

  typedef struct packed {
    logic       left_enable;
    logic [2:0] left_shift;
    logic       left_from_corner;
    logic       top_enable;
    logic [2:0] top_shift;
    logic       top_from_corner;
  } filter_t;

  // ==========================================================================
  // Stage t+3: weighted sum
  // ==========================================================================

  logic [1:0][9:0]  s3_first;
  logic [1:0][9:0]  s3_second;
  logic [1:0][9:0]  s3_side;
  logic [1:0][16:0] s3_offset;
  logic [5:0]       s3_first_weight;
  logic [5:0]       s3_second_weight;
  logic [1:0]       s3_sum_shift;
  filter_t          s3_filter;

  always_ff @(posedge clk) begin
    s3_first                   <= first_sample;
    s3_second                  <= second_sample;
    s3_side                    <= side_sample;
    s3_offset                  <= offset;
    s3_first_weight            <= first_weight;
    s3_second_weight           <= second_weight;
    s3_sum_shift               <= sum_shift;
    s3_filter.left_enable      <= left_enable;
    s3_filter.left_shift       <= left_shift;
    s3_filter.left_from_corner <= left_from_corner;
    s3_filter.top_enable       <= top_enable;
    s3_filter.top_shift        <= top_shift;
    s3_filter.top_from_corner  <= top_from_corner;
  end

  logic [1:0][9:0] weighted;

  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      logic [16:0] sum;

      sum = 17'(s3_first_weight) * 17'(s3_first[plane])
          + 17'(s3_second_weight) * 17'(s3_second[plane])
          + s3_offset[plane];

      // Shift of 3 + sum_shift; every weighted sum is a mean, so it fits
      case (s3_sum_shift)
        2'd0:    weighted[plane] = 10'(sum >> 3);
        2'd1:    weighted[plane] = 10'(sum >> 4);
        2'd2:    weighted[plane] = 10'(sum >> 5);
        default: weighted[plane] = 10'(sum >> 6);
      endcase
    end
  end

  // ==========================================================================
  // Stage t+4: boundary filter and clip
  // ==========================================================================

  logic [1:0][9:0] s4_value;
  logic [1:0][9:0] s4_top;
  logic [1:0][9:0] s4_left;
  filter_t         s4_filter;

  always_ff @(posedge clk) begin
    s4_value  <= weighted;
    s4_top    <= s3_first;
    s4_left   <= s3_side;
    s4_filter <= s3_filter;
  end

  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      logic signed [10:0] left_base;
      logic signed [10:0] top_base;
      logic signed [10:0] left_difference;
      logic signed [10:0] top_difference;
      logic signed [17:0] left_term;
      logic signed [17:0] top_term;
      logic signed [11:0] correction;
      logic signed [11:0] filtered;

      left_base = s4_filter.left_from_corner ? $signed({1'b0, corner[plane]}) : $signed({1'b0, s4_value[plane]});
      top_base  = s4_filter.top_from_corner  ? $signed({1'b0, corner[plane]}) : $signed({1'b0, s4_value[plane]});

      left_difference = $signed({1'b0, s4_left[plane]}) - left_base;
      top_difference  = $signed({1'b0, s4_top[plane]}) - top_base;

      left_term = s4_filter.left_enable ? 18'(left_difference) <<< s4_filter.left_shift : 18'sd0;
      top_term  = s4_filter.top_enable  ? 18'(top_difference)  <<< s4_filter.top_shift  : 18'sd0;

      correction = 12'((left_term + top_term + 18'sd32) >>> 6);
      filtered   = $signed({2'b00, s4_value[plane]}) + correction;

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

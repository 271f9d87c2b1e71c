// ============================================================================
// intra_predictor.sv : reference lines and prediction lanes
// ============================================================================

module intra_predictor
  import tumut_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            ref_load_start,
  input  logic [1:0]      ref_size,
  input  logic            ref_write_valid,
  input  logic [6:0]      ref_write_address,
  input  logic [63:0]     ref_write_data,
  input  row_control_t    row,
  input  logic [3:0][9:0] dsy_row,
  input  model_set_t      model_sets [2][6],
  output logic            pred_valid,
  output logic [3:0][9:0] pred_cb,
  output logic [3:0][9:0] pred_cr,
  output row_control_t    pred_row
);

  localparam int PLANES  = 2;
  localparam int PICKERS = 5;
  localparam int WINDOW  = 5;

  // Main line with four zero entries below the corner, so that a window
  // base down to -4 still lines up; the side line is padded with zeros to
  // the reach of a 7-bit index
  localparam int MAIN_ENTRIES = 70;
  localparam int MAIN_CORNER  = 4;
  localparam int SIDE_ENTRIES = 128;

  // ==========================================================================
  // Mode tables
  // ==========================================================================

  // |intraPredAngle| of H.266 Table 25
  function automatic logic [5:0] angle_of(input logic [6:0] mode);
    case (mode)
      7'd2,  7'd34, 7'd66:        return 6'd32;
      7'd3,  7'd33, 7'd35, 7'd65: return 6'd29;
      7'd4,  7'd32, 7'd36, 7'd64: return 6'd26;
      7'd5,  7'd31, 7'd37, 7'd63: return 6'd23;
      7'd6,  7'd30, 7'd38, 7'd62: return 6'd20;
      7'd7,  7'd29, 7'd39, 7'd61: return 6'd18;
      7'd8,  7'd28, 7'd40, 7'd60: return 6'd16;
      7'd9,  7'd27, 7'd41, 7'd59: return 6'd14;
      7'd10, 7'd26, 7'd42, 7'd58: return 6'd12;
      7'd11, 7'd25, 7'd43, 7'd57: return 6'd10;
      7'd12, 7'd24, 7'd44, 7'd56: return 6'd8;
      7'd13, 7'd23, 7'd45, 7'd55: return 6'd6;
      7'd14, 7'd22, 7'd46, 7'd54: return 6'd4;
      7'd15, 7'd21, 7'd47, 7'd53: return 6'd3;
      7'd16, 7'd20, 7'd48, 7'd52: return 6'd2;
      7'd17, 7'd19, 7'd49, 7'd51: return 6'd1;
      default:                    return 6'd0;
    endcase
  endfunction

  function automatic logic [14:0] inverse_of(input logic [5:0] angle);
    case (angle)
      6'd1:    return 15'd16384;
      6'd2:    return 15'd8192;
      6'd3:    return 15'd5461;
      6'd4:    return 15'd4096;
      6'd6:    return 15'd2731;
      6'd8:    return 15'd2048;
      6'd10:   return 15'd1638;
      6'd12:   return 15'd1365;
      6'd14:   return 15'd1170;
      6'd16:   return 15'd1024;
      6'd18:   return 15'd910;
      6'd20:   return 15'd819;
      6'd23:   return 15'd712;
      6'd26:   return 15'd630;
      6'd29:   return 15'd565;
      6'd32:   return 15'd512;
      default: return 15'd0;
    endcase
  endfunction

  // FloorLog2(3 invA - 2) - 8, the filter scale loss of each angle
  function automatic logic [2:0] scale_loss_of(input logic [5:0] angle);
    case (angle)
      6'd1:                 return 3'd7;
      6'd2:                 return 3'd6;
      6'd3, 6'd4:           return 3'd5;
      6'd6, 6'd8, 6'd10:    return 3'd4;
      6'd26, 6'd29, 6'd32:  return 3'd2;
      default:              return 3'd3;
    endcase
  endfunction

  // Weight exponent of the boundary filter, 32 >> e, zero from e = 6
  function automatic logic [5:0] filter_exponent(input logic [4:0] position, input logic [1:0] scale);
    return {position, 1'b0} >> scale;
  endfunction

  // ==========================================================================
  // Row control pipeline, cycles t+1 .. t+5
  // ==========================================================================

  row_control_t rows [1:5];
  logic [5:1]   valids;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valids <= '0;
    end else begin
      valids <= {valids[4:1], row.valid};
    end
  end

  always_ff @(posedge clk) begin
    rows[1] <= row;
    for (int stage = 2; stage <= 5; stage++) begin
      rows[stage] <= rows[stage-1];
    end
  end

  logic [4:2] linear_model;

  always_comb begin
    for (int stage = 2; stage <= 4; stage++) begin
      linear_model[stage] = rows[stage].cand >= 4'd5;
    end
  end

  always_comb begin
    pred_row       = rows[5];
    pred_row.valid = valids[5];
  end

  assign pred_valid = valids[5];

  // ==========================================================================
  // Reference register file
  // ==========================================================================

  logic [1:0][9:0]       corner;
  logic [1:0][63:0][9:0] top;
  logic [1:0][63:0][9:0] left;
  logic [1:0][9:0]       top_right;
  logic [1:0][9:0]       bottom_left;
  logic [1:0][9:0]       dc_value;

  reference_file u_reference_file (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .load_start    (ref_load_start),
    .load_size     (ref_size),
    .write_valid   (ref_write_valid),
    .write_address (ref_write_address),
    .write_data    (ref_write_data),
    .corner        (corner),
    .top           (top),
    .left          (left),
    .top_right     (top_right),
    .bottom_left   (bottom_left),
    .dc_value      (dc_value)
  );

  // ==========================================================================
  // Cycle t: mode decode and displacement of each lane
  // ==========================================================================

  logic                    c0_angular;
  logic                    c0_vertical;
  logic                    c0_negative;
  logic [5:0]              c0_angle;
  logic [4:0]              c0_row_base;
  logic [4:0]              c0_main_base;
  logic [3:0][10:0]        c0_displacement;
  logic signed [3:0][7:0]  c0_index;
  logic [3:0][4:0]         c0_fraction;
  logic signed [4:0][7:0]  c0_multiplier;
  logic [4:0]              c0_extended;

  assign c0_angular   = (row.mode >= 7'd2) && (row.mode <= 7'd66) && (row.mode != 7'd18) && (row.mode != 7'd50);
  assign c0_vertical  = !c0_angular || (row.mode >= 7'd34);
  assign c0_negative  = (row.mode >= 7'd19) && (row.mode <= 7'd49);
  assign c0_angle     = angle_of(row.mode);
  assign c0_row_base  = c0_vertical ? row.y : row.x0;
  assign c0_main_base = c0_vertical ? row.x0 : row.y;

  // Horizontal modes run transposed, so each lane is a row of its own. A
  // negative angle gives |pos| - 1, whose complement is pos >> 5 and pos & 31.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [2:0] step;

      step = c0_vertical ? 3'd1 : 3'(lane + 1);
      c0_displacement[lane] = 11'(c0_row_base) * 11'(c0_angle) + 11'(step) * 11'(c0_angle) - 11'(c0_negative);
      c0_index[lane]    = c0_negative ? ~8'(c0_displacement[lane] >> 5) : 8'(c0_displacement[lane] >> 5);
      c0_fraction[lane] = c0_negative ? ~c0_displacement[lane][4:0] : c0_displacement[lane][4:0];
    end
  end

  // Picker multipliers: the distance -k below the main line's start for the
  // negative extension (lane 3 holds the lowest index), else the lane's
  // position in the main direction plus one
  always_comb begin
    for (int entry = 0; entry < PICKERS; entry++) begin
      logic signed [7:0] reach;

      reach = 8'(c0_displacement[3] >> 5) - 8'(c0_main_base) - 8'(entry);
      c0_extended[entry] = c0_negative && reach > 0;
      if (c0_negative) begin
        c0_multiplier[entry] = reach;
      end else if (c0_vertical) begin
        c0_multiplier[entry] = 8'(row.x0) + 8'(entry + 1);
      end else begin
        c0_multiplier[entry] = 8'(row.y) + 8'd1;
      end
    end
  end

  typedef struct packed {
    logic        angular;
    logic        vertical;
    logic        negative;
    logic        planar;
    logic        dc;
    logic        horizontal;
    logic        straight;
    logic [14:0] inverse;
    logic [2:0]  scale_loss;
  } mode_t;

  mode_t                  s1_mode;
  logic signed [3:0][7:0] s1_index;
  logic [3:0][4:0]        s1_fraction;
  logic signed [4:0][7:0] s1_multiplier;
  logic [4:0]             s1_extended;

  always_ff @(posedge clk) begin
    s1_mode.angular    <= c0_angular;
    s1_mode.vertical   <= c0_vertical;
    s1_mode.negative   <= c0_negative;
    s1_mode.planar     <= row.mode == 7'd0;
    s1_mode.dc         <= row.mode == 7'd1;
    s1_mode.horizontal <= row.mode == 7'd18;
    s1_mode.straight   <= row.mode == 7'd50;
    s1_mode.inverse    <= inverse_of(c0_angle);
    s1_mode.scale_loss <= scale_loss_of(c0_angle);
    s1_index           <= c0_index;
    s1_fraction        <= c0_fraction;
    s1_multiplier      <= c0_multiplier;
    s1_extended        <= c0_extended;
  end

  // ==========================================================================
  // Cycle t+1: window base, picker indices, lane weights and filter
  // ==========================================================================

  logic [2:0]              c1_log_size;
  logic [5:0]              c1_size;
  logic [1:0]              c1_smooth_scale;
  logic [1:0]              c1_planar_scale;
  logic [4:0][5:0]         c1_column;
  logic [4:0][5:0]         c1_main_position;
  logic [4:0][5:0]         c1_row_position;
  logic signed [7:0]       c1_lowest_index;
  logic signed [7:0]       c1_start;
  logic [6:0]              c1_base;
  logic [3:0][1:0]         c1_offset;
  logic [4:0][6:0]         c1_picker;

  assign c1_log_size     = 3'(rows[1].size) + 3'd2;
  assign c1_size         = 6'd4 << rows[1].size;
  assign c1_planar_scale = 2'd3 - rows[1].size;

  always_comb begin
    case (rows[1].size)
      2'd0:    c1_smooth_scale = 2'd0;
      2'd3:    c1_smooth_scale = 2'd2;
      default: c1_smooth_scale = 2'd1;
    endcase
  end

  always_comb begin
    for (int lane = 0; lane < PICKERS; lane++) begin
      c1_column[lane]        = 6'(rows[1].x0) + 6'(lane);
      c1_main_position[lane] = s1_mode.vertical ? c1_column[lane] : 6'(rows[1].y);
      c1_row_position[lane]  = s1_mode.vertical ? 6'(rows[1].y) : c1_column[lane];
    end
  end

  // The window starts at the lowest main index of the row's four lanes
  assign c1_lowest_index = s1_mode.negative ? s1_index[3] : s1_index[0];
  assign c1_start        = 8'(c1_main_position[0]) + 8'sd1 + c1_lowest_index;
  assign c1_base         = (c1_start < -8'sd4) ? 7'd0 : 7'(c1_start + 8'sd4);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      c1_offset[lane] = s1_mode.vertical ? 2'(lane) : 2'(s1_index[lane] - c1_lowest_index);
    end
  end

  // Pickers: side line entries for the negative-angle extension, for the
  // filter of positive angles, or p(-1, y) for the other modes (inverse 0)
  always_comb begin
    for (int entry = 0; entry < PICKERS; entry++) begin
      logic signed [23:0] product;
      logic signed [14:0] picked;

      product = 24'($signed(s1_multiplier[entry])) * 24'(s1_mode.inverse) + 24'sd256;
      if (!s1_mode.negative) begin
        product = product + 24'({c1_row_position[entry] + 6'd1, 9'd0});
      end
      picked = 15'(product >>> 9);

      if (s1_mode.negative) begin
        if (!s1_extended[entry]) begin
          c1_picker[entry] = 7'd0;
        end else if (picked > 15'(c1_size)) begin
          c1_picker[entry] = 7'(c1_size);
        end else begin
          c1_picker[entry] = 7'(picked);
        end
      end else begin
        c1_picker[entry] = (picked > 15'sd64) ? 7'd65 : 7'(picked);
      end
    end
  end

  // Weights and boundary filter of each lane; every weighted sum totals 64
  typedef struct packed {
    logic [6:0] first_weight;
    logic [6:0] second_weight;
    logic       left_enable;
    logic [2:0] left_shift;
    logic       left_from_corner;
    logic       top_enable;
    logic [2:0] top_shift;
    logic       top_from_corner;
  } lane_control_t;

  lane_control_t [3:0] c1_lane;
  logic [5:0]          c1_bottom_left_weight;
  logic [5:0]          c1_top_right_weight;
  logic                c1_second_from_side;

  assign c1_bottom_left_weight = (6'(rows[1].y) + 6'd1) << c1_planar_scale;
  assign c1_top_right_weight   = (c1_column[0] + 6'd1) << c1_planar_scale;
  assign c1_second_from_side   = s1_mode.planar | s1_mode.horizontal;

  always_comb begin
    logic signed [3:0] filter_scale;
    logic [1:0]        angular_scale;
    logic [5:0]        filter_limit;
    logic [5:0]        top_exponent;

    filter_scale  = 4'(c1_log_size) - 4'(s1_mode.scale_loss);
    angular_scale = (filter_scale > 4'sd2) ? 2'd2 : 2'(filter_scale);
    filter_limit  = ((6'd3 << angular_scale) < c1_size) ? (6'd3 << angular_scale) : c1_size;
    top_exponent  = filter_exponent(rows[1].y, c1_smooth_scale);

    for (int lane = 0; lane < LANES; lane++) begin
      logic [5:0] left_exponent;
      logic [5:0] angular_exponent;

      left_exponent    = filter_exponent(5'(c1_column[lane]), c1_smooth_scale);
      angular_exponent = filter_exponent(5'(c1_main_position[lane]), angular_scale);

      c1_lane[lane] = '0;

      if (s1_mode.planar) begin
        c1_lane[lane].first_weight     = 7'((c1_size - 6'd1 - 6'(rows[1].y)) << c1_planar_scale);
        c1_lane[lane].second_weight    = 7'((c1_size - 6'd1 - c1_column[lane]) << c1_planar_scale);
      end else if (s1_mode.straight) begin
        c1_lane[lane].first_weight  = 7'd64;
      end else if (s1_mode.horizontal) begin
        c1_lane[lane].second_weight = 7'd64;
      end else if (s1_mode.angular) begin
        c1_lane[lane].first_weight  = 7'd64 - {1'b0, s1_fraction[lane], 1'b0};
        c1_lane[lane].second_weight = {1'b0, s1_fraction[lane], 1'b0};
      end

      if (s1_mode.planar || s1_mode.dc || s1_mode.straight) begin
        c1_lane[lane].left_enable      = left_exponent < 6'd6;
        c1_lane[lane].left_shift       = 3'(6'd5 - left_exponent);
        c1_lane[lane].left_from_corner = s1_mode.straight;
      end else if (s1_mode.angular && !s1_mode.negative && filter_scale >= 0
                   && c1_main_position[lane] < filter_limit) begin
        c1_lane[lane].left_enable      = 1'b1;
        c1_lane[lane].left_shift       = 3'(6'd5 - angular_exponent);
      end

      if (s1_mode.planar || s1_mode.dc || s1_mode.horizontal) begin
        c1_lane[lane].top_enable      = top_exponent < 6'd6;
        c1_lane[lane].top_shift       = 3'(6'd5 - top_exponent);
        c1_lane[lane].top_from_corner = s1_mode.horizontal;
      end
    end
  end

  logic                s2_vertical;
  logic                s2_planar;
  logic                s2_dc;
  logic [6:0]          s2_base;
  logic [3:0][1:0]     s2_offset;
  logic [4:0]          s2_extended;
  logic [4:0][6:0]     s2_picker;
  lane_control_t [3:0] s2_lane;
  logic [5:0]          s2_bottom_left_weight;
  logic [5:0]          s2_top_right_weight;
  logic [1:0]          s2_planar_scale;
  logic                s2_second_from_side;

  always_ff @(posedge clk) begin
    s2_vertical           <= s1_mode.vertical;
    s2_planar             <= s1_mode.planar;
    s2_dc                 <= s1_mode.dc;
    s2_base               <= c1_base;
    s2_offset             <= c1_offset;
    s2_extended           <= s1_extended;
    s2_picker             <= c1_picker;
    s2_lane               <= c1_lane;
    s2_bottom_left_weight <= c1_bottom_left_weight;
    s2_top_right_weight   <= c1_top_right_weight;
    s2_planar_scale       <= c1_planar_scale;
    s2_second_from_side   <= c1_second_from_side;
  end

  // ==========================================================================
  // Cycle t+2: reference window, pickers and lane samples
  // ==========================================================================

  logic [1:0][MAIN_ENTRIES-1:0][9:0] c2_main;
  logic [1:0][SIDE_ENTRIES-1:0][9:0] c2_side;
  logic [1:0][WINDOW-1:0][9:0]       c2_window;
  logic [1:0][PICKERS-1:0][9:0]      c2_pick;
  logic [1:0][WINDOW-1:0][9:0]       c2_entry;

  // Main and side lines in the row's orientation
  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      c2_main[plane] = '0;
      c2_side[plane] = '0;
      c2_main[plane][MAIN_CORNER] = corner[plane];
      c2_side[plane][0]           = corner[plane];
      for (int position = 0; position < 64; position++) begin
        c2_main[plane][MAIN_CORNER + 1 + position] = s2_vertical ? top[plane][position] : left[plane][position];
        c2_side[plane][1 + position]               = s2_vertical ? left[plane][position] : top[plane][position];
      end
    end
  end

  for (genvar plane = 0; plane < PLANES; plane++) begin : g_window
    window_shifter #(
      .ENTRIES     (MAIN_ENTRIES),
      .WINDOW      (WINDOW),
      .SAMPLE_BITS (10),
      .BASE_BITS   (7)
    ) u_window_shifter (
      .samples (c2_main[plane]),
      .base    (s2_base),
      .window  (c2_window[plane])
    );
  end

  // The fifth picker serves only the extension, whose index is at most N
  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      for (int entry = 0; entry < PICKERS; entry++) begin
        if (entry == PICKERS - 1) begin
          c2_pick[plane][entry] = c2_side[plane][s2_picker[entry][5:0]];
        end else begin
          c2_pick[plane][entry] = c2_side[plane][s2_picker[entry]];
        end
        c2_entry[plane][entry] = s2_extended[entry] ? c2_pick[plane][entry] : c2_window[plane][entry];
      end
    end
  end

  logic [3:0][1:0][9:0]  c2_first;
  logic [3:0][1:0][9:0]  c2_second;
  logic [3:0][1:0][9:0]  c2_side_sample;
  logic [3:0][1:0][15:0] c2_sum_offset;

  // Planar offset of lane 0; each further lane adds p(N, -1) << (5 - n)
  logic [1:0][15:0] c2_planar_offset;
  logic [1:0][15:0] c2_planar_step;

  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      c2_planar_offset[plane] = 16'(s2_top_right_weight) * 16'(top_right[plane])
                              + 16'(s2_bottom_left_weight) * 16'(bottom_left[plane])
                              + 16'd32;
      c2_planar_step[plane]   = 16'(top_right[plane]) << s2_planar_scale;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        logic [9:0] next;

        c2_first[lane][plane]       = c2_entry[plane][s2_offset[lane]];
        next                        = c2_entry[plane][3'(s2_offset[lane]) + 3'd1];
        c2_side_sample[lane][plane] = c2_pick[plane][lane];

        // A sample of zero weight may lie past the loaded lines
        if (s2_second_from_side) begin
          c2_second[lane][plane] = c2_pick[plane][lane];
        end else if (s2_lane[lane].second_weight == 7'd0) begin
          c2_second[lane][plane] = 10'd0;
        end else begin
          c2_second[lane][plane] = next;
        end

        if (s2_planar) begin
          c2_sum_offset[lane][plane] = c2_planar_offset[plane] + 16'(lane) * c2_planar_step[plane];
        end else if (s2_dc) begin
          c2_sum_offset[lane][plane] = {dc_value[plane], 6'd32};
        end else begin
          c2_sum_offset[lane][plane] = 16'd32;
        end
      end
    end
  end

  // ==========================================================================
  // Cycles t+3 and t+4: prediction lanes
  // ==========================================================================

  logic lane_clock;
  logic lane_enable;

  assign lane_enable = (valids[2] & ~linear_model[2]) | (valids[3] & ~linear_model[3]);

  clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (lane_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clock)
  );

  logic [3:0][1:0][9:0] lane_pred;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    prediction_lane u_prediction_lane (
      .clk              (lane_clock),
      .first_sample     (c2_first[lane]),
      .second_sample    (c2_second[lane]),
      .side_sample      (c2_side_sample[lane]),
      .offset           (c2_sum_offset[lane]),
      .first_weight     (s2_lane[lane].first_weight),
      .second_weight    (s2_lane[lane].second_weight),
      .left_enable      (s2_lane[lane].left_enable),
      .left_shift       (s2_lane[lane].left_shift),
      .left_from_corner (s2_lane[lane].left_from_corner),
      .top_enable       (s2_lane[lane].top_enable),
      .top_shift        (s2_lane[lane].top_shift),
      .top_from_corner  (s2_lane[lane].top_from_corner),
      .corner           (corner),
      .pred             (lane_pred[lane])
    );
  end

  // ==========================================================================
  // Cycles t+2 .. t+4: linear-model lanes
  // ==========================================================================

  logic model_clock;
  logic model_enable;

  assign model_enable = (valids[2] & linear_model[2]) | (valids[3] & linear_model[3]);

  clock_gate u_model_gate (
    .clk       (clk),
    .enable    (model_enable),
    .scan_en   (scan_en),
    .gated_clk (model_clock)
  );

  model_set_t c2_set;
  logic [2:0] c2_set_index;

  assign c2_set_index = 3'(rows[2].cand - 4'd5);
  assign c2_set       = model_sets[rows[2].slot][(c2_set_index > 3'd5) ? 3'd5 : c2_set_index];

  linear_model_t [1:0][1:0] s3_models;
  linear_model_t [1:0][1:0] s4_models;

  always_ff @(posedge model_clock) begin
    s3_models <= {c2_set.cr_high, c2_set.cr_low, c2_set.cb_high, c2_set.cb_low};
    s4_models <= s3_models;
  end

  logic [3:0][1:0][9:0] model_pred;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_model
    linear_model_lane u_linear_model_lane (
      .clk             (model_clock),
      .luma            (dsy_row[lane]),
      .mean            (c2_set.mean),
      .models_multiply (s3_models),
      .models_offset   (s4_models),
      .pred            (model_pred[lane])
    );
  end

  // ==========================================================================
  // Cycle t+5: output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      pred_cb[lane] <= linear_model[4] ? model_pred[lane][0] : lane_pred[lane][0];
      pred_cr[lane] <= linear_model[4] ? model_pred[lane][1] : lane_pred[lane][1];
    end
  end

endmodule

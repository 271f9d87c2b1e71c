// ============================================================================
// job_input.sv : job stream parser and memory writer
// ============================================================================

module job_input
  import tumut_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Job stream pins
  input  logic                job_valid,
  input  logic [127:0]        job_data,
  output logic                job_ready,

  // Configuration and schedule
  input  logic                config_valid,
  input  config_t             config_copy,
  input  logic                header_allow,
  input  logic                luma_allow,

  // Job events
  output logic                header_accept,
  output job_context_t        header_context,
  output logic                header_bank,
  output logic                neighbours_done,
  output logic                luma_first,
  output logic                luma_last,

  // Originals
  output logic [1:0]          orig_write_enable,
  output logic [1:0][7:0]     orig_address,
  output logic [127:0]        orig_write_data,

  // Downsampled luma
  output logic [1:0]          dsy_write_enable,
  output logic [1:0][7:0]     dsy_address,
  output logic [63:0]         dsy_write_data,

  // Reference lines and column -1
  output logic [1:0]          nbr_line_write_enable,
  output logic [1:0]          nbr_line_read_enable,
  output logic [1:0][6:0]     nbr_line_address,
  output logic [63:0]         nbr_line_write_data,
  input  logic [1:0][63:0]    nbr_line_read_data,

  // Neighbour luma and chroma
  output logic [1:0]          nbr_cclm_write_enable,
  output logic [1:0][6:0]     nbr_cclm_address,
  output logic [63:0]         nbr_cclm_write_data
);

  typedef enum logic [2:0] {
    SECTION_CORNER,
    SECTION_TOP,
    SECTION_LEFT,
    SECTION_ORIG,
    SECTION_LUMA
  } section_t;

  // ==========================================================================
  // Pin register and skid buffer
  // ==========================================================================

  logic         pin_valid;
  logic [127:0] pin_data;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_ok;
  logic         take;
  logic [1:0]   holdings;
  logic [1:0]   held_after;
  logic         near_first_luma;
  logic         ready_next;
  logic         ready;

  logic         expect_header;
  section_t     section;
  logic [8:0]   position;
  logic [8:0]   remaining;

  assign head_valid = skid_valid | pin_valid;
  assign head_data  = skid_valid ? skid_data : pin_data;

  // A beat without the marker is dropped even while headers are held off
  assign head_ok = ~expect_header | ~head_data[127] | header_allow;
  assign take    = head_valid & head_ok;

  assign holdings   = {1'b0, skid_valid} + {1'b0, pin_valid};
  assign held_after = holdings - {1'b0, take};

  always_ff @(posedge clk) begin
    if (ready) begin
      pin_data <= job_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else if (ready) begin
      pin_valid <= job_valid;
    end else begin
      pin_valid <= pin_valid & skid_valid & ~take;
    end
  end

  always_ff @(posedge clk) begin
    if (pin_valid & (skid_valid ? take : ~take)) begin
      skid_data <= pin_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= ~take | pin_valid;
    end else begin
      skid_valid <= pin_valid & ~take;
    end
  end

  // The next pin beat may be the first luma beat in these states. It must
  // then meet an empty pipeline, so that every luma beat of the job takes the
  // same number of cycles from the pins.
  always_comb begin
    near_first_luma = 1'b0;
    if (!expect_header && section == SECTION_ORIG) begin
      near_first_luma = (remaining == 9'd0 && holdings <= 2'd1)
                      | (remaining == 9'd1 && holdings >= 2'd1)
                      | (remaining == 9'd2 && holdings == 2'd2);
    end
    if (!expect_header && section == SECTION_LUMA) begin
      near_first_luma = position == 9'd0 && holdings == 2'd0;
    end
  end

  always_comb begin
    ready_next = config_valid;
    if (held_after > 2'd1 || (held_after == 2'd1 && ready)) begin
      ready_next = 1'b0;
    end
    if (near_first_luma && !(luma_allow && held_after == 2'd0)) begin
      ready_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  // The reset asserts between edges, and no beat may be taken while it is low
  assign job_ready = ready & rst_n;

  // ==========================================================================
  // Beat parser
  // ==========================================================================

  logic       header_take;
  logic       beat_take;
  logic       section_end;
  section_t   section_following;
  logic [8:0] following_length;

  logic [1:0] job_size;
  logic       job_left_missing;
  logic       job_ctu_top;
  logic       next_bank;

  assign header_take = take & expect_header & head_data[127];
  assign beat_take   = take & ~expect_header;
  assign section_end = remaining == 9'd0;

  always_comb begin
    case (section)
      SECTION_CORNER: section_following = SECTION_TOP;
      SECTION_TOP:    section_following = SECTION_LEFT;
      SECTION_LEFT:   section_following = SECTION_ORIG;
      default:        section_following = SECTION_LUMA;
    endcase
  end

  // Section lengths less one
  always_comb begin
    case ({section_following, job_size})
      {SECTION_TOP,  2'd0}: following_length = 9'd7;
      {SECTION_TOP,  2'd1}: following_length = 9'd15;
      {SECTION_TOP,  2'd2}: following_length = 9'd31;
      {SECTION_TOP,  2'd3}: following_length = 9'd63;
      {SECTION_LEFT, 2'd0}: following_length = 9'd7;
      {SECTION_LEFT, 2'd1}: following_length = 9'd15;
      {SECTION_LEFT, 2'd2}: following_length = 9'd31;
      {SECTION_LEFT, 2'd3}: following_length = 9'd63;
      {SECTION_ORIG, 2'd0}: following_length = 9'd3;
      {SECTION_ORIG, 2'd1}: following_length = 9'd15;
      {SECTION_ORIG, 2'd2}: following_length = 9'd63;
      {SECTION_ORIG, 2'd3}: following_length = 9'd255;
      {SECTION_LUMA, 2'd0}: following_length = 9'd7;
      {SECTION_LUMA, 2'd1}: following_length = 9'd31;
      {SECTION_LUMA, 2'd2}: following_length = 9'd127;
      default:              following_length = 9'd511;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_header <= 1'b1;
      section       <= SECTION_CORNER;
      position      <= '0;
      remaining     <= '0;
    end else if (header_take) begin
      expect_header <= 1'b0;
      section       <= SECTION_CORNER;
      position      <= '0;
      remaining     <= '0;
    end else if (beat_take && section_end) begin
      expect_header <= section == SECTION_LUMA;
      section       <= section_following;
      position      <= '0;
      remaining     <= following_length;
    end else if (beat_take) begin
      position      <= position + 9'd1;
      remaining     <= remaining - 9'd1;
    end
  end

  // Job parameters and bank parity
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_bank   <= 1'b0;
      header_bank <= 1'b0;
    end else if (header_take) begin
      next_bank   <= ~next_bank;
      header_bank <= next_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      job_size         <= head_data[1:0];
      job_left_missing <= head_data[44:38] == 7'd0;
      job_ctu_top      <= head_data[45];
    end
  end

  // ==========================================================================
  // Job context and events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (header_take) begin
      header_context.size       <= head_data[1:0];
      header_context.luma_mode  <= head_data[8:2];
      header_context.lambda     <= head_data[24:9];
      header_context.tag        <= head_data[30:25];
      header_context.avail_top  <= head_data[37:31];
      header_context.avail_left <= head_data[44:38];
      header_context.ctu_top    <= head_data[45];
      header_context.cfg        <= config_copy;
    end
  end

  logic luma_start;

  assign luma_start = beat_take & section == SECTION_LUMA & position == 9'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_accept <= 1'b0;
      luma_first    <= 1'b0;
      luma_last     <= 1'b0;
    end else begin
      header_accept <= header_take;
      luma_first    <= luma_start;
      luma_last     <= beat_take & section == SECTION_LUMA & section_end;
    end
  end

  // ==========================================================================
  // Beat register
  // ==========================================================================

  logic         beat_valid;
  section_t     beat_section;
  logic [8:0]   beat_position;
  logic         beat_last;
  logic [127:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_take;
    end
  end

  always_ff @(posedge clk) begin
    beat_section  <= section;
    beat_position <= position;
    beat_last     <= section_end;
    beat_data     <= head_data;
  end

  // ==========================================================================
  // Originals
  // ==========================================================================

  logic       orig_write;
  logic [4:0] orig_row;
  logic [4:0] orig_column;
  logic [7:0] orig_word;

  assign orig_write = beat_valid & beat_section == SECTION_ORIG;

  // Word 4 ((y / 4)(N / 4) + x0 / 4) + (y mod 4), as bit fields of the index
  always_comb begin
    case (job_size)
      2'd0: begin
        orig_row    = beat_position[4:0];
        orig_column = 5'd0;
      end
      2'd1: begin
        orig_row    = beat_position[5:1];
        orig_column = {4'd0, beat_position[0]};
      end
      2'd2: begin
        orig_row    = beat_position[6:2];
        orig_column = {3'd0, beat_position[1:0]};
      end
      default: begin
        orig_row    = beat_position[7:3];
        orig_column = {2'd0, beat_position[2:0]};
      end
    endcase
    orig_word = {({3'd0, orig_row[4:2]} << job_size) | {1'b0, orig_column}, orig_row[1:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      orig_write_enable <= '0;
      orig_address      <= '0;
    end else begin
      orig_write_enable[0] <= orig_write & ~header_bank;
      orig_write_enable[1] <= orig_write & header_bank;
      orig_address[0]      <= (orig_write & ~header_bank) ? orig_word : 8'd0;
      orig_address[1]      <= (orig_write & header_bank) ? orig_word : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    orig_write_data <= beat_data;
  end

  // ==========================================================================
  // Reference lines
  // ==========================================================================

  logic        line_write;
  logic [6:0]  line_word;
  logic [63:0] line_data;
  logic [31:0] top_even;
  logic [1:0]  line_write_enable;
  logic [1:0][6:0] line_write_address;
  logic [1:0][6:0] column_read_address;

  always_comb begin
    line_write = 1'b0;
    line_word  = 7'd0;
    line_data  = {32'd0, beat_data[31:0]};
    case (beat_section)
      SECTION_CORNER: begin
        line_write = beat_valid;
      end
      SECTION_TOP: begin
        line_write = beat_valid & beat_position[0];
        line_word  = 7'd1 + {2'd0, beat_position[5:1]};
        line_data  = {beat_data[31:0], top_even};
      end
      SECTION_LEFT: begin
        line_write = beat_valid;
        line_word  = {1'b1, beat_position[5:0]};
        line_data  = {beat_data[127:112], beat_data[79:64], beat_data[31:0]};
      end
      default: begin
      end
    endcase
  end

  // Even top position waits for its odd partner
  always_ff @(posedge clk) begin
    if (beat_valid && beat_section == SECTION_TOP && !beat_position[0]) begin
      top_even <= beat_data[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_write_enable  <= '0;
      line_write_address <= '0;
    end else begin
      line_write_enable[0]  <= line_write & ~header_bank;
      line_write_enable[1]  <= line_write & header_bank;
      line_write_address[0] <= (line_write & ~header_bank) ? line_word : 7'd0;
      line_write_address[1] <= (line_write & header_bank) ? line_word : 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    nbr_line_write_data <= line_data;
  end

  assign nbr_line_write_enable = line_write_enable;
  assign nbr_line_address[0]   = line_write_address[0] | column_read_address[0];
  assign nbr_line_address[1]   = line_write_address[1] | column_read_address[1];

  // ==========================================================================
  // Neighbour luma
  // ==========================================================================

  logic [9:0]  window [6];
  logic        window_pad;
  logic [11:0] upper_sum;
  logic [11:0] lower_sum;

  always_comb begin
    for (int tap = 0; tap < 6; tap++) begin
      window[tap] = beat_data[32 + 16 * tap +: 10];
    end

    // Top position 0 without left neighbours takes w1 for w0 and w4 for w3
    window_pad = beat_section == SECTION_TOP && beat_position == 9'd0 && job_left_missing;
    if (window_pad) begin
      window[0] = window[1];
      window[3] = window[4];
    end

    upper_sum = {2'd0, window[0]} + {1'b0, window[1], 1'b0} + {2'd0, window[2]};
    lower_sum = {2'd0, window[3]} + {1'b0, window[4], 1'b0} + {2'd0, window[5]};
  end

  logic        cclm_valid;
  logic        cclm_three_tap;
  logic        cclm_last;
  logic [6:0]  cclm_word;
  logic [31:0] cclm_chroma;
  logic [11:0] cclm_upper;
  logic [11:0] cclm_lower;
  logic [12:0] six_tap_sum;
  logic [11:0] three_tap_sum;
  logic [9:0]  neighbour_luma;
  logic        cclm_written_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cclm_valid <= 1'b0;
    end else begin
      cclm_valid <= beat_valid & (beat_section == SECTION_TOP || beat_section == SECTION_LEFT);
    end
  end

  always_ff @(posedge clk) begin
    cclm_three_tap <= beat_section == SECTION_TOP && job_ctu_top;
    cclm_last      <= beat_section == SECTION_LEFT && beat_last;
    cclm_word      <= {beat_section == SECTION_LEFT, beat_position[5:0]};
    cclm_chroma    <= beat_data[31:0];
    cclm_upper     <= upper_sum;
    cclm_lower     <= lower_sum;
  end

  assign six_tap_sum    = {1'b0, cclm_upper} + {1'b0, cclm_lower} + 13'd4;
  assign three_tap_sum  = cclm_lower + 12'd2;
  assign neighbour_luma = cclm_three_tap ? 10'(three_tap_sum >> 2) : 10'(six_tap_sum >> 3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nbr_cclm_write_enable <= '0;
      nbr_cclm_address      <= '0;
      cclm_written_last     <= 1'b0;
      neighbours_done       <= 1'b0;
    end else begin
      nbr_cclm_write_enable[0] <= cclm_valid & ~header_bank;
      nbr_cclm_write_enable[1] <= cclm_valid & header_bank;
      nbr_cclm_address[0]      <= (cclm_valid & ~header_bank) ? cclm_word : 7'd0;
      nbr_cclm_address[1]      <= (cclm_valid & header_bank) ? cclm_word : 7'd0;
      cclm_written_last        <= cclm_valid & cclm_last;
      neighbours_done          <= cclm_written_last;
    end
  end

  always_ff @(posedge clk) begin
    nbr_cclm_write_data <= {16'd0, cclm_chroma, 6'd0, neighbour_luma};
  end

  // ==========================================================================
  // Block luma
  // ==========================================================================

  luma_downsampler u_luma_downsampler (
    .clk                 (clk),
    .rst_n               (rst_n),
    .luma_start          (luma_start),
    .start_bank          (header_bank),
    .start_size          (job_size),
    .start_left_missing  (job_left_missing),
    .beat_valid          (beat_valid & beat_section == SECTION_LUMA),
    .beat_index          (beat_position),
    .beat_data           (beat_data),
    .read_enable         (nbr_line_read_enable),
    .read_address        (column_read_address),
    .read_data           (nbr_line_read_data),
    .dsy_write_enable    (dsy_write_enable),
    .dsy_address         (dsy_address),
    .dsy_write_data      (dsy_write_data)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  pin_beat_has_room: assert property (
    @(posedge clk) disable iff (!rst_n)
    ready |-> holdings <= 2'd1
  );

  first_luma_meets_empty_pipeline: assert property (
    @(posedge clk) disable iff (!rst_n)
    luma_start |-> !skid_valid
  );

  column_read_not_during_write: assert property (
    @(posedge clk) disable iff (!rst_n)
    (nbr_line_read_enable & line_write_enable) == 2'b00
  );

endmodule

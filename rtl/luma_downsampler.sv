// ============================================================================
// luma_downsampler.sv : six-tap luma downsampling into dsY words
// ============================================================================

module luma_downsampler
  import tumut_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Job, taken with the first luma beat
  input  logic                luma_start,
  input  logic                start_bank,
  input  logic [1:0]          start_size,
  input  logic                start_left_missing,

  // Luma beats, one cycle after they are taken
  input  logic                beat_valid,
  input  logic [8:0]          beat_index,
  input  logic [127:0]        beat_data,

  // Column -1 from the left neighbour words
  output logic [1:0]          read_enable,
  output logic [1:0][6:0]     read_address,
  input  logic [1:0][63:0]    read_data,

  // Downsampled luma words
  output logic [1:0]          dsy_write_enable,
  output logic [1:0][7:0]     dsy_address,
  output logic [63:0]         dsy_write_data
);

  localparam int FIFO_DEPTH = 4;

  logic       bank;
  logic [1:0] size;
  logic       left_missing;

  always_ff @(posedge clk) begin
    if (luma_start) begin
      bank         <= start_bank;
      size         <= start_size;
      left_missing <= start_left_missing;
    end
  end

  // ==========================================================================
  // Column -1 prefetch
  // ==========================================================================

  logic       prefetch_active;
  logic [4:0] prefetch_row;
  logic [4:0] last_row;
  logic       issue;
  logic       issue_bank;
  logic [4:0] issue_row;
  logic       read_wait;
  logic       read_arrive;
  logic [2:0] fifo_count;
  logic [2:0] fifo_claimed;
  logic       fifo_push;
  logic       fifo_pop;
  logic [1:0] fifo_write_pointer;
  logic [1:0] fifo_read_pointer;
  logic [19:0] fifo_entry [FIFO_DEPTH];
  logic [19:0] fifo_head;

  assign last_row     = 5'((8'd4 << size) - 8'd1);
  assign fifo_claimed = fifo_count + {2'd0, |read_enable} + {2'd0, read_wait} + {2'd0, read_arrive};

  // The first row is read in the cycle the first luma beat is taken
  assign issue      = luma_start | (prefetch_active & fifo_claimed < 3'(FIFO_DEPTH));
  assign issue_bank = luma_start ? start_bank : bank;
  assign issue_row  = luma_start ? 5'd0 : prefetch_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_active <= 1'b0;
      prefetch_row    <= '0;
    end else if (luma_start) begin
      prefetch_active <= 1'b1;
      prefetch_row    <= 5'd1;
    end else if (issue) begin
      prefetch_active <= prefetch_row != last_row;
      prefetch_row    <= prefetch_row + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable  <= '0;
      read_address <= '0;
      read_wait    <= 1'b0;
      read_arrive  <= 1'b0;
    end else begin
      read_enable[0]  <= issue & ~issue_bank;
      read_enable[1]  <= issue & issue_bank;
      read_address[0] <= (issue & ~issue_bank) ? {2'b10, issue_row} : 7'd0;
      read_address[1] <= (issue & issue_bank) ? {2'b10, issue_row} : 7'd0;
      read_wait       <= |read_enable;
      read_arrive     <= read_wait;
    end
  end

  // Y(-1, 2y) and Y(-1, 2y + 1) of the left word
  assign fifo_push = read_arrive;
  assign fifo_head = fifo_entry[fifo_read_pointer];

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_entry[fifo_write_pointer] <= {read_data[bank][57:48], read_data[bank][41:32]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count         <= '0;
      fifo_write_pointer <= '0;
      fifo_read_pointer  <= '0;
    end else begin
      fifo_count         <= fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop};
      fifo_write_pointer <= fifo_write_pointer + {1'b0, fifo_push};
      fifo_read_pointer  <= fifo_read_pointer + {1'b0, fifo_pop};
    end
  end

  // ==========================================================================
  // Stage 1: row sums that need no column -1
  // ==========================================================================

  logic [9:0]  upper [4];
  logic [9:0]  lower [4];
  logic [4:0]  index_column;
  logic [4:0]  index_row;
  logic [7:0]  word;

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      upper[column] = beat_data[16 * column +: 10];
      lower[column] = beat_data[64 + 16 * column +: 10];
    end
  end

  // Beat b is row pair j = b / (N/2), tile i = b mod (N/2)
  always_comb begin
    case (size)
      2'd0: begin
        index_row    = beat_index[5:1];
        index_column = {4'd0, beat_index[0]};
      end
      2'd1: begin
        index_row    = beat_index[6:2];
        index_column = {3'd0, beat_index[1:0]};
      end
      2'd2: begin
        index_row    = beat_index[7:3];
        index_column = {2'd0, beat_index[2:0]};
      end
      default: begin
        index_row    = beat_index[8:4];
        index_column = {1'b0, beat_index[3:0]};
      end
    endcase
    word = {({3'd0, index_row[4:2]} << size) | {2'd0, index_column[4:1]}, index_row[1:0]};
  end

  logic        one_valid;
  logic        one_row_start;
  logic        one_odd;
  logic [7:0]  one_word;
  logic [11:0] one_odd_upper;
  logic [11:0] one_odd_lower;
  logic [11:0] one_even_upper;
  logic [11:0] one_even_lower;
  logic [9:0]  one_first_upper;
  logic [9:0]  one_first_lower;
  logic [9:0]  one_last_upper;
  logic [9:0]  one_last_lower;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      one_valid <= 1'b0;
    end else begin
      one_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    one_row_start   <= index_column == 5'd0;
    one_odd         <= index_column[0];
    one_word        <= word;
    one_odd_upper   <= {2'd0, upper[1]} + {1'b0, upper[2], 1'b0} + {2'd0, upper[3]};
    one_odd_lower   <= {2'd0, lower[1]} + {1'b0, lower[2], 1'b0} + {2'd0, lower[3]};
    one_even_upper  <= {1'b0, upper[0], 1'b0} + {2'd0, upper[1]};
    one_even_lower  <= {1'b0, lower[0], 1'b0} + {2'd0, lower[1]};
    one_first_upper <= upper[0];
    one_first_lower <= lower[0];
    one_last_upper  <= upper[3];
    one_last_lower  <= lower[3];
  end

  // ==========================================================================
  // Stage 2: odd position done, even position waits for column -1
  // ==========================================================================

  logic [12:0] odd_sum;

  logic        two_valid;
  logic        two_row_start;
  logic        two_odd;
  logic [7:0]  two_word;
  logic [9:0]  two_odd_luma;
  logic [12:0] two_even_partial;
  logic [9:0]  two_first_upper;
  logic [9:0]  two_first_lower;
  logic [9:0]  two_last_upper;
  logic [9:0]  two_last_lower;

  assign odd_sum = {1'b0, one_odd_upper} + {1'b0, one_odd_lower} + 13'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      two_valid <= 1'b0;
    end else begin
      two_valid <= one_valid;
    end
  end

  always_ff @(posedge clk) begin
    two_row_start    <= one_row_start;
    two_odd          <= one_odd;
    two_word         <= one_word;
    two_odd_luma     <= 10'(odd_sum >> 3);
    two_even_partial <= {1'b0, one_even_upper} + {1'b0, one_even_lower};
    two_first_upper  <= one_first_upper;
    two_first_lower  <= one_first_lower;
    two_last_upper   <= one_last_upper;
    two_last_lower   <= one_last_lower;
  end

  // ==========================================================================
  // Stage 3: wait for the column -1 read
  // ==========================================================================

  logic        three_valid;
  logic        three_row_start;
  logic        three_odd;
  logic [7:0]  three_word;
  logic [9:0]  three_odd_luma;
  logic [12:0] three_even_partial;
  logic [9:0]  three_first_upper;
  logic [9:0]  three_first_lower;
  logic [9:0]  three_last_upper;
  logic [9:0]  three_last_lower;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      three_valid <= 1'b0;
    end else begin
      three_valid <= two_valid;
    end
  end

  always_ff @(posedge clk) begin
    three_row_start    <= two_row_start;
    three_odd          <= two_odd;
    three_word         <= two_word;
    three_odd_luma     <= two_odd_luma;
    three_even_partial <= two_even_partial;
    three_first_upper  <= two_first_upper;
    three_first_lower  <= two_first_lower;
    three_last_upper   <= two_last_upper;
    three_last_lower   <= two_last_lower;
  end

  // ==========================================================================
  // Stage 4: even position with column -1
  // ==========================================================================

  logic [9:0]  left_upper;
  logic [9:0]  left_lower;
  logic [9:0]  previous_upper;
  logic [9:0]  previous_lower;
  logic [12:0] even_sum;

  // Without left neighbours column -1 repeats column 0
  always_comb begin
    if (!three_row_start) begin
      left_upper = previous_upper;
      left_lower = previous_lower;
    end else if (left_missing) begin
      left_upper = three_first_upper;
      left_lower = three_first_lower;
    end else begin
      left_upper = fifo_head[9:0];
      left_lower = fifo_head[19:10];
    end
  end

  assign fifo_pop = three_valid & three_row_start;
  assign even_sum = three_even_partial + {3'd0, left_upper} + {3'd0, left_lower} + 13'd4;

  always_ff @(posedge clk) begin
    if (three_valid) begin
      previous_upper <= three_last_upper;
      previous_lower <= three_last_lower;
    end
  end

  logic        four_valid;
  logic        four_odd;
  logic [7:0]  four_word;
  logic [9:0]  four_odd_luma;
  logic [9:0]  four_even_luma;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      four_valid <= 1'b0;
    end else begin
      four_valid <= three_valid;
    end
  end

  always_ff @(posedge clk) begin
    four_odd       <= three_odd;
    four_word      <= three_word;
    four_odd_luma  <= three_odd_luma;
    four_even_luma <= 10'(even_sum >> 3);
  end

  // ==========================================================================
  // Stage 5: word assembly and write
  // ==========================================================================

  logic [31:0] word_low;

  always_ff @(posedge clk) begin
    if (four_valid && !four_odd) begin
      word_low <= {6'd0, four_odd_luma, 6'd0, four_even_luma};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsy_write_enable <= '0;
      dsy_address      <= '0;
    end else begin
      dsy_write_enable[0] <= four_valid & four_odd & ~bank;
      dsy_write_enable[1] <= four_valid & four_odd & bank;
      dsy_address[0]      <= (four_valid & four_odd & ~bank) ? four_word : 8'd0;
      dsy_address[1]      <= (four_valid & four_odd & bank) ? four_word : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    dsy_write_data <= {6'd0, four_odd_luma, 6'd0, four_even_luma, word_low};
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  column_ready_in_time: assert property (
    @(posedge clk) disable iff (!rst_n)
    fifo_pop |-> fifo_count != 3'd0
  );

  column_fifo_bounded: assert property (
    @(posedge clk) disable iff (!rst_n)
    fifo_count <= 3'(FIFO_DEPTH)
  );

endmodule

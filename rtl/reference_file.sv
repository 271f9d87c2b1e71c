// ============================================================================
// reference_file.sv : chroma reference lines and DC sums
// ============================================================================

module reference_file (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  load_start,
  input  logic [1:0]            load_size,
  input  logic                  write_valid,
  input  logic [6:0]            write_address,
  input  logic [63:0]           write_data,
  output logic [1:0][9:0]       corner,
  output logic [1:0][63:0][9:0] top,
  output logic [1:0][63:0][9:0] left,
  output logic [1:0][9:0]       dc_value
);

  localparam int PLANES = 2;

  // Word layout of a neighbour line word
  localparam int CR_OFFSET   = 16;
  localparam int PAIR_OFFSET = 32;

  logic file_clock;
  logic file_enable;

  assign file_enable = load_start | write_valid;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (file_enable),
    .scan_en   (scan_en),
    .gated_clk (file_clock)
  );

  // ==========================================================================
  // Line storage
  // ==========================================================================

  logic corner_write;
  logic top_write;
  logic left_write;

  assign corner_write = write_valid & (write_address == 7'd0);
  assign top_write    = write_valid & ~write_address[6] & (write_address != 7'd0);
  assign left_write   = write_valid & write_address[6];

  always_ff @(posedge file_clock) begin
    for (int plane = 0; plane < PLANES; plane++) begin
      if (corner_write) begin
        corner[plane] <= write_data[CR_OFFSET*plane +: 10];
      end

      for (int pair = 0; pair < 32; pair++) begin
        if (top_write && write_address[5:0] == 6'(pair + 1)) begin
          top[plane][2*pair]   <= write_data[CR_OFFSET*plane +: 10];
          top[plane][2*pair+1] <= write_data[PAIR_OFFSET + CR_OFFSET*plane +: 10];
        end
      end

      for (int position = 0; position < 64; position++) begin
        if (left_write && write_address[5:0] == 6'(position)) begin
          left[plane][position] <= write_data[CR_OFFSET*plane +: 10];
        end
      end
    end
  end

  // ==========================================================================
  // DC sums over the first N positions of each line
  // ==========================================================================

  logic [1:0]        size;
  logic [1:0]        active_size;
  logic [5:0]        block_size;
  logic [PLANES-1:0][15:0] sum;
  logic              top_counts;
  logic              left_counts;
  logic [6:0]        pair_limit;

  assign active_size = load_start ? load_size : size;
  assign block_size  = 6'd4 << active_size;
  assign pair_limit  = 7'(block_size >> 1);

  // Top words 1 .. N/2 and left words 64 .. 64+N-1 hold the first N positions
  assign top_counts  = top_write & (write_address <= pair_limit);
  assign left_counts = left_write & (write_address[5:0] < block_size);

  always_ff @(posedge file_clock) begin
    if (load_start) begin
      size <= load_size;
    end

    for (int plane = 0; plane < PLANES; plane++) begin
      logic [15:0] base;
      logic [15:0] first;
      logic [15:0] second;

      base   = load_start ? 16'd0 : sum[plane];
      first  = 16'(write_data[CR_OFFSET*plane +: 10]);
      second = 16'(write_data[PAIR_OFFSET + CR_OFFSET*plane +: 10]);

      if (top_counts) begin
        sum[plane] <= base + first + second;
      end else if (left_counts) begin
        sum[plane] <= base + first;
      end else begin
        sum[plane] <= base;
      end
    end
  end

  // ==========================================================================
  // DC value, (sum + N) >> (n + 1)
  // ==========================================================================

  logic [5:0] stored_size;

  assign stored_size = 6'd4 << size;

  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      logic [16:0] rounded;

      rounded = 17'(sum[plane]) + 17'(stored_size);
      case (size)
        2'd0:    dc_value[plane] = 10'(rounded >> 3);
        2'd1:    dc_value[plane] = 10'(rounded >> 4);
        2'd2:    dc_value[plane] = 10'(rounded >> 5);
        default: dc_value[plane] = 10'(rounded >> 6);
      endcase
    end
  end

endmodule

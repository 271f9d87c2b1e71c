// ============================================================================
// reference_file.sv : chroma reference lines and DC sums
// ============================================================================

module reference_file (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  load_start,
  input  logic [1:0]            load_size,
  input  logic                  write_valid,
  input  logic [6:0]            write_address,
  // Cb and Cr of one or two positions, 10 of every 16 bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]           write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0][9:0]       corner,
  output logic [1:0][63:0][9:0] top,
  output logic [1:0][63:0][9:0] left,
  output logic [1:0][9:0]       top_right,
  output logic [1:0][9:0]       bottom_left,
  output logic [1:0][9:0]       dc_value
);

  localparam int PLANES    = 2;
  localparam int PAIRS     = 32;
  localparam int POSITIONS = 64;

  // ==========================================================================
  // Write registers
  // ==========================================================================

  // The write is taken one cycle late, so the address decode, the word clock
  // gates and the DC adders all start from flops
  logic                 start;
  logic                 written;
  logic [1:0]           start_size;
  logic [6:0]           address;
  logic [1:0][1:0][9:0] data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start   <= 1'b0;
      written <= 1'b0;
    end else begin
      start   <= load_start;
      written <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    start_size <= load_size;
    address    <= write_address;
    for (int member = 0; member < 2; member++) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        data[member][plane] <= write_data[32*member + 16*plane +: 10];
      end
    end
  end

  // ==========================================================================
  // Line storage, one clock gate per word
  // ==========================================================================

  logic corner_clock;

  clock_gate u_corner_gate (
    .clk       (clk),
    .enable    (written && address == 7'd0),
    .scan_en   (scan_en),
    .gated_clk (corner_clock)
  );

  always_ff @(posedge corner_clock) begin
    corner <= data[0];
  end

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_top
    logic pair_clock;

    clock_gate u_pair_gate (
      .clk       (clk),
      .enable    (written && address == 7'(pair + 1)),
      .scan_en   (scan_en),
      .gated_clk (pair_clock)
    );

    logic [1:0][1:0][9:0] word;

    always_ff @(posedge pair_clock) begin
      word <= data;
    end

    for (genvar plane = 0; plane < PLANES; plane++) begin : g_plane
      assign top[plane][2*pair]   = word[0][plane];
      assign top[plane][2*pair+1] = word[1][plane];
    end
  end

  for (genvar position = 0; position < POSITIONS; position++) begin : g_left
    logic position_clock;

    clock_gate u_position_gate (
      .clk       (clk),
      .enable    (written && address == 7'(POSITIONS + position)),
      .scan_en   (scan_en),
      .gated_clk (position_clock)
    );

    logic [1:0][9:0] word;

    always_ff @(posedge position_clock) begin
      word <= data[0];
    end

    for (genvar plane = 0; plane < PLANES; plane++) begin : g_plane
      assign left[plane][position] = word[plane];
    end
  end

  // ==========================================================================
  // DC sums and the planar corners p(N, -1) and p(-1, N)
  // ==========================================================================

  logic       summary_clock;
  logic [1:0] size;
  logic [1:0] active_size;
  logic [5:0] block_size;
  logic       top_counts;
  logic       left_counts;
  logic [PLANES-1:0][15:0] sum;

  clock_gate u_summary_gate (
    .clk       (clk),
    .enable    (start | written),
    .scan_en   (scan_en),
    .gated_clk (summary_clock)
  );

  assign active_size = start ? start_size : size;
  assign block_size  = 6'd4 << active_size;

  // Top words 1 .. N/2 and left words 64 .. 64+N-1 hold the first N positions
  assign top_counts  = written & ~address[6] & (address != 7'd0) & (address <= 7'(block_size >> 1));
  assign left_counts = written & address[6] & (address[5:0] < block_size);

  always_ff @(posedge summary_clock) begin
    if (start) begin
      size <= start_size;
    end

    for (int plane = 0; plane < PLANES; plane++) begin
      logic [15:0] base;

      base = start ? 16'd0 : sum[plane];
      if (top_counts) begin
        sum[plane] <= base + 16'(data[0][plane]) + 16'(data[1][plane]);
      end else if (left_counts) begin
        sum[plane] <= base + 16'(data[0][plane]);
      end else begin
        sum[plane] <= base;
      end
    end

    // p(N, -1) is the first of top word 1 + N/2
    if (written && address == 7'(block_size >> 1) + 7'd1) begin
      top_right <= data[0];
    end
    if (written && address == 7'(POSITIONS) + 7'(block_size)) begin
      bottom_left <= data[0];
    end
  end

  // DC value, (sum + N) >> (n + 1)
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

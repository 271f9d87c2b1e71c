// ============================================================================
// satd_stream.sv : 4x4 Hadamard SATD of one residual plane
// ============================================================================

module satd_stream (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               line_valid,
  input  logic [1:0]         line,
  input  logic signed [11:0] residual [4],
  input  logic               block_ready,
  output logic [17:0]        satd
);

  // ==========================================================================
  // Horizontal transform and row buffer
  // ==========================================================================

  logic signed [13:0] row_transform [4];
  logic signed [13:0] row_buffer    [4][4];

  hadamard4 #(.IN_BITS(12), .OUT_BITS(14)) u_row_transform (
    .in_value  (residual),
    .out_value (row_transform)
  );

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic               slot_clk;
    logic signed [13:0] slot_row [4];

    clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (line_valid && line == 2'(slot)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_row <= row_transform;
    end

    assign row_buffer[slot] = slot_row;
  end

  // ==========================================================================
  // Vertical transform
  // ==========================================================================

  // block_ready follows the write of row 3, so all four slots hold the block
  logic signed [15:0] column_transform [4][4];
  logic signed [15:0] coefficient      [4][4];

  for (genvar column = 0; column < 4; column++) begin : g_column
    logic signed [13:0] column_value [4];

    for (genvar slot = 0; slot < 4; slot++) begin : g_tap
      assign column_value[slot] = row_buffer[slot][column];
    end

    hadamard4 #(.IN_BITS(14), .OUT_BITS(16)) u_column_transform (
      .in_value  (column_value),
      .out_value (column_transform[column])
    );
  end

  always_ff @(posedge clk) begin
    if (block_ready) begin
      coefficient <= column_transform;
    end
  end

  // ==========================================================================
  // Absolute sums
  // ==========================================================================

  // |T| is taken as the ones' complement plus the sign bit, so each group of
  // four is one multi-operand add rather than a negate followed by a sum.
  logic [14:0] magnitude [4][4];
  logic [3:0]  negative  [4];
  logic [16:0] group_sum [4];

  for (genvar column = 0; column < 4; column++) begin : g_group
    for (genvar index = 0; index < 4; index++) begin : g_magnitude
      assign negative[column][index]  = coefficient[column][index][15];
      assign magnitude[column][index] = coefficient[column][index][14:0]
                                        ^ {15{coefficient[column][index][15]}};
    end

    always_ff @(posedge clk) begin
      group_sum[column] <= 17'(magnitude[column][0]) + 17'(magnitude[column][1])
                         + 17'(magnitude[column][2]) + 17'(magnitude[column][3])
                         + 17'(negative[column][0]) + 17'(negative[column][1])
                         + 17'(negative[column][2]) + 17'(negative[column][3]);
    end
  end

  // ==========================================================================
  // Block SATD
  // ==========================================================================

  always_ff @(posedge clk) begin
    satd <= 18'((19'(group_sum[0]) + 19'(group_sum[1])
               + 19'(group_sum[2]) + 19'(group_sum[3]) + 19'd1) >> 1);
  end

endmodule

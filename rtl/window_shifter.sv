// ============================================================================
// window_shifter.sv : contiguous sample window by logarithmic shift
// ============================================================================

module window_shifter #(
  parameter int ENTRIES     = 70,
  parameter int WINDOW      = 5,
  parameter int SAMPLE_BITS = 10,
  parameter int BASE_BITS   = 7
) (
  input  logic [ENTRIES-1:0][SAMPLE_BITS-1:0] samples,
  input  logic [BASE_BITS-1:0]                base,
  output logic [WINDOW-1:0][SAMPLE_BITS-1:0]  window
);

  // Entries past the end read as zero
  logic [BASE_BITS:0][ENTRIES-1:0][SAMPLE_BITS-1:0] level;

  assign level[BASE_BITS] = samples;

  // Shift by the largest step first; synthesis drops the entries that no
  // later level reads
  for (genvar step = 0; step < BASE_BITS; step++) begin : g_level
    localparam int BIT_INDEX = BASE_BITS - 1 - step;
    localparam int DISTANCE  = 1 << BIT_INDEX;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      if (entry + DISTANCE < ENTRIES) begin : g_shift
        assign level[BIT_INDEX][entry] = base[BIT_INDEX] ? level[BIT_INDEX+1][entry + DISTANCE]
                                                         : level[BIT_INDEX+1][entry];
      end else begin : g_edge
        assign level[BIT_INDEX][entry] = base[BIT_INDEX] ? '0 : level[BIT_INDEX+1][entry];
      end
    end
  end

  assign window = level[0][WINDOW-1:0];

endmodule

// ============================================================================
// reset_sync.sv : reset synchronizer, asynchronous assertion
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Test mode holds the domain out of reset. A bypass mux that handed the
  // pin to the domain let synthesis build a consensus term that carried the
  // raw pin past the synchronizer in functional mode.
  assign rst_n_out = second_stage | test_mode;

endmodule

// ============================================================================
// ahb_response.sv : AHB-Lite response machine without reset
// ============================================================================

module ahb_response (
  input  logic       hclk,
  input  logic       fabric_reset,
  input  logic       address_valid,
  input  logic [2:0] hsize,
  output logic       data_phase,
  output logic       hreadyout,
  output logic       hresp
);

  logic selected;
  logic refused;
  logic error_first;
  logic error_second;

  // These flops have no reset, so the slave still answers while hresetn is
  // low. The refusal flop samples the reset as it asserts asynchronously,
  // which can only change the answer to a transfer the reset cuts off.
  always_ff @(posedge hclk) begin
    selected     <= address_valid;
    refused      <= fabric_reset | (hsize != 3'd2);
    error_second <= error_first;
  end

  // Data phase
  assign error_first = selected & refused;
  assign data_phase  = selected & ~refused;
  assign hreadyout   = ~error_first;
  assign hresp       = error_first | error_second;

endmodule

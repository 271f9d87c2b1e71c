// ============================================================================
// result_output.sv : east-edge result registers
// ============================================================================

module result_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        result_valid,
  input  logic [95:0] result_data,
  output logic        res_valid,
  output logic [95:0] res_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_valid;
    end
  end

  // Data holds between results and changes only with a sent result
  always_ff @(posedge clk) begin
    if (rst_n && result_valid) begin
      res_data <= result_data;
    end
  end

endmodule

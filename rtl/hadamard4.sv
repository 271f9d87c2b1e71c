// ============================================================================
// hadamard4.sv : four-point Hadamard transform
// ============================================================================

module hadamard4 #(
  parameter int IN_BITS  = 12,
  parameter int OUT_BITS = IN_BITS + 2
) (
  input  logic signed [IN_BITS-1:0]  in_value  [4],
  output logic signed [OUT_BITS-1:0] out_value [4]
);

  logic signed [OUT_BITS-1:0] a;
  logic signed [OUT_BITS-1:0] b;
  logic signed [OUT_BITS-1:0] c;
  logic signed [OUT_BITS-1:0] d;

  assign a = OUT_BITS'(in_value[0]);
  assign b = OUT_BITS'(in_value[1]);
  assign c = OUT_BITS'(in_value[2]);
  assign d = OUT_BITS'(in_value[3]);

  // One multi-operand sum per output, no butterfly chain
  assign out_value[0] = a + b + c + d;
  assign out_value[1] = a - b + c - d;
  assign out_value[2] = a + b - c - d;
  assign out_value[3] = a - b - c + d;

endmodule

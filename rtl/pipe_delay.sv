// ============================================================================
// pipe_delay.sv : parameterised register delay line
// ============================================================================

module pipe_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1,
  parameter bit RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  if (DEPTH == 0) begin : g_wire

    assign out_data = in_data;

    // A zero-depth line is a plain wire
    logic unused;
    assign unused = clk ^ rst_n;

  end else begin : g_stages

    logic [WIDTH-1:0] stage [DEPTH];

    always_ff @(posedge clk) begin
      if (RESET && !rst_n) begin
        for (int i = 0; i < DEPTH; i++) begin
          stage[i] <= '0;
        end
      end else begin
        stage[0] <= in_data;
        for (int i = 1; i < DEPTH; i++) begin
          stage[i] <= stage[i-1];
        end
      end
    end

    assign out_data = stage[DEPTH-1];

  end

endmodule

// ============================================================================
// mean_divider.sv : serial restoring division for the sample mean
// ============================================================================

module mean_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] dividend,
  input  logic [6:0]  divisor,
  output logic        done,
  output logic [9:0]  quotient
);

  // The mean of 10-bit samples never exceeds 1023, so ten quotient bits are
  // enough and the divisor starts at bit 9. A divisor of 0 gives 1023.
  logic [15:0] remainder;
  logic [15:0] scaled_divisor;
  logic [3:0]  steps_left;
  logic        busy;
  logic [16:0] trial;

  assign trial = {1'b0, remainder} - {1'b0, scaled_divisor};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      done       <= 1'b0;
      steps_left <= 4'd0;
    end else begin
      done <= busy && (steps_left == 4'd0);
      if (start) begin
        busy       <= 1'b1;
        steps_left <= 4'd9;
      end else if (busy) begin
        busy       <= (steps_left != 4'd0);
        steps_left <= steps_left - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder      <= dividend;
      scaled_divisor <= {divisor, 9'd0};
    end else if (busy) begin
      if (!trial[16]) begin
        remainder <= trial[15:0];
      end
      scaled_divisor <= scaled_divisor >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      quotient <= 10'd0;
    end else if (busy) begin
      quotient <= {quotient[8:0], !trial[16]};
    end
  end

endmodule

// ----------------------------------------------------------------------------
// dtm_divider.v
// Sequential divider of a power of two by an integer
// ----------------------------------------------------------------------------

// The quotient of 2^N / divisor is formed one bit a cycle by non-restoring
// division, so each step is one add or subtract chosen by the sign of the
// remainder. The remainder starts at 128, which stands for the leading one of
// the dividend and the seven zeros after it, so the divisor must exceed 128
// and the run takes N - 7 cycles.
module dtm_divider (
  input  wire        clk,
  input  wire        rst,
  input  wire        start,
  input  wire [25:0] divisor,
  input  wire [4:0]  iterations,
  output wire        busy,
  output reg  [28:0] quotient
);

  reg  [4:0]  remaining;
  reg  [25:0] divisor_held;
  reg  [27:0] remainder;
  wire [27:0] shifted;
  wire [27:0] operand;
  wire [27:0] next_remainder;

  assign busy           = |remaining;
  assign shifted        = {remainder[26:0], 1'b0};
  assign operand        = remainder[27] ? {2'b00, divisor_held} : ~{2'b00, divisor_held};
  assign next_remainder = shifted + operand + {27'd0, ~remainder[27]};

  // ==== Control ====

  always @(posedge clk) begin
    if (rst) begin
      remaining <= 5'd0;
    end
    else if (start) begin
      remaining <= iterations;
    end
    else if (busy) begin
      remaining <= remaining - 5'd1;
    end
  end

  // ==== Non-restoring step ====

  always @(posedge clk) begin
    if (start) begin
      divisor_held <= divisor;
      remainder    <= 28'd128;
      quotient     <= 29'd0;
    end
    else if (busy) begin
      remainder <= next_remainder;
      quotient  <= {quotient[27:0], ~next_remainder[27]};
    end
  end

endmodule

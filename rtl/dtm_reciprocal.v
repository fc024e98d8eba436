// ----------------------------------------------------------------------------
// dtm_reciprocal.v
// Piecewise-linear reciprocal of the maxRGB mantissa
// ----------------------------------------------------------------------------

module dtm_reciprocal (
  input  wire        clk,
  input  wire [3:0]  step,
  input  wire [10:0] fraction,
  output reg  [16:0] reciprocal
);

  // ==== Segment table ====

  reg [16:0] base;
  reg [11:0] slope;

  always @(*) begin
    case (step)
      4'd0:    begin base = 17'd65536; slope = 12'd3855; end
      4'd1:    begin base = 17'd61681; slope = 12'd3427; end
      4'd2:    begin base = 17'd58254; slope = 12'd3066; end
      4'd3:    begin base = 17'd55188; slope = 12'd2759; end
      4'd4:    begin base = 17'd52429; slope = 12'd2497; end
      4'd5:    begin base = 17'd49932; slope = 12'd2269; end
      4'd6:    begin base = 17'd47663; slope = 12'd2073; end
      4'd7:    begin base = 17'd45590; slope = 12'd1899; end
      4'd8:    begin base = 17'd43691; slope = 12'd1748; end
      4'd9:    begin base = 17'd41943; slope = 12'd1613; end
      4'd10:   begin base = 17'd40330; slope = 12'd1494; end
      4'd11:   begin base = 17'd38836; slope = 12'd1387; end
      4'd12:   begin base = 17'd37449; slope = 12'd1291; end
      4'd13:   begin base = 17'd36158; slope = 12'd1205; end
      4'd14:   begin base = 17'd34953; slope = 12'd1128; end
      default: begin base = 17'd33825; slope = 12'd1057; end
    endcase
  end

  // ==== Interpolation ====

  // base - rnd(slope * fraction, 11) is computed as one floor,
  // (base * 2^11 + 1023 - slope * fraction) >> 11.
  wire [27:0] sum;
  wire [27:0] carry;
  wire [27:0] interpolated;

  dtm_multiplier #(
    .A_WIDTH (12),
    .B_WIDTH (11),
    .P_WIDTH (28),
    .NEGATE  (1)
  ) u_multiplier (
    .clk     (clk),
    .a       (slope),
    .b       (fraction),
    .addend  ({base, 11'd1023}),
    .sum     (sum),
    .carry   (carry)
  );

  assign interpolated = sum + carry;

  always @(posedge clk) begin
    reciprocal <= interpolated[27:11];
  end

endmodule

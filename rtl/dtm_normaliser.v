// ----------------------------------------------------------------------------
// dtm_normaliser.v
// maxRGB, its leading-one position and normalised mantissa
// ----------------------------------------------------------------------------

module dtm_normaliser (
  input  wire [47:0] pixel,
  output reg  [15:0] peak,
  output wire [3:0]  position,
  output wire [3:0]  step,
  output wire [10:0] fraction
);

  // ==== maxRGB ====

  wire [15:0] red;
  wire [15:0] green;
  wire [15:0] blue;
  wire        red_ge_green;
  wire        red_ge_blue;
  wire        green_ge_blue;

  assign red           = pixel[15:0];
  assign green         = pixel[31:16];
  assign blue          = pixel[47:32];
  assign red_ge_green  = (red >= green);
  assign red_ge_blue   = (red >= blue);
  assign green_ge_blue = (green >= blue);

  always @(*) begin
    if (red_ge_green & red_ge_blue) begin
      peak = red;
    end
    else if (~red_ge_green & green_ge_blue) begin
      peak = green;
    end
    else begin
      peak = blue;
    end
  end

  // ==== Leading one ====

  // The OR of the channels has the same leading one as their maximum, so
  // the count runs beside the comparators instead of after them.
  wire [15:0] any;
  wire        zero_8;
  wire        zero_4;
  wire        zero_2;
  wire        zero_1;
  wire [7:0]  upper_8;
  wire [3:0]  upper_4;
  wire [1:0]  upper_2;

  assign any     = red | green | blue;
  assign zero_8  = (any[15:8] == 8'd0);
  assign upper_8 = zero_8 ? any[7:0] : any[15:8];
  assign zero_4  = (upper_8[7:4] == 4'd0);
  assign upper_4 = zero_4 ? upper_8[3:0] : upper_8[7:4];
  assign zero_2  = (upper_4[3:2] == 2'd0);
  assign upper_2 = zero_2 ? upper_4[1:0] : upper_4[3:2];
  assign zero_1  = ~upper_2[1];

  assign position = ~{zero_8, zero_4, zero_2, zero_1};

  // ==== Mantissa ====

  wire [15:0] mantissa;

  assign mantissa = peak << {zero_8, zero_4, zero_2, zero_1};
  assign step     = mantissa[14:11];
  assign fraction = mantissa[10:0];

endmodule

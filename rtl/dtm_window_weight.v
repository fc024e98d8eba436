// ----------------------------------------------------------------------------
// dtm_window_weight.v
// Elliptical window weight for one lane
// ----------------------------------------------------------------------------

module dtm_window_weight #(
  parameter LANE = 0
) (
  input  wire        clk,
  input  wire        accumulate_clk,
  input  wire        row_clk,

  input  wire        new_frame,
  input  wire        last,
  input  wire [55:0] q_start,
  input  wire [55:0] dq_row,
  input  wire [55:0] dq_x,
  input  wire [55:0] step_x,
  input  wire [55:0] step_y,
  input  wire [55:0] step_xy,

  input  wire [11:0] column,
  input  wire [12:0] line,
  input  wire        active,
  input  wire [22:0] outer,
  input  wire [3:0]  shift,
  input  wire [51:0] box,
  input  wire [23:0] ramp,

  output reg  [11:0] weight_next,
  output reg  [11:0] weight
);

  localparam [0:0] LANE_BIT = LANE;

  // ==== Forward differencing ====

  // accumulate_clk ticks for every beat entering stage 2, so q holds the
  // quadratic form of the beat in stage 2. row_clk ticks only for a beat
  // that starts a frame or a row. Both candidate sums are formed before the
  // row end flag selects one, because that flag fans out to every window.
  reg         new_row;
  reg  [55:0] q;
  reg  [55:0] x_difference;
  reg  [55:0] row_q;
  reg  [55:0] row_difference;
  reg  [55:0] row_x_difference;

  wire [55:0] q_along;
  wire [55:0] q_down;
  wire [55:0] x_along;
  wire [55:0] x_down;

  assign q_along = q + x_difference;
  assign q_down  = row_q + row_difference;
  assign x_along = x_difference + step_x;
  assign x_down  = row_x_difference + step_xy;

  always @(posedge accumulate_clk) begin
    new_row <= last;
    if (new_frame) begin
      q            <= q_start;
      x_difference <= dq_x;
    end
    else if (new_row) begin
      q            <= q_down;
      x_difference <= x_down;
    end
    else begin
      q            <= q_along;
      x_difference <= x_along;
    end
  end

  always @(posedge row_clk) begin
    if (new_frame) begin
      row_q            <= q_start;
      row_difference   <= dq_row;
      row_x_difference <= dq_x;
    end
    else begin
      row_q            <= q_down;
      row_difference   <= row_difference + step_y;
      row_x_difference <= x_down;
    end
  end

  // ==== Level, box and ramp distance ====

  wire [38:0] level;
  wire        negative;
  wire        inner;
  wire        beyond;
  wire [22:0] distance;
  wire [22:0] distance_shifted;
  wire [12:0] x;
  wire        in_box;

  assign level    = q[54:16];
  assign negative = q[55];
  assign inner    = negative | (level <= 39'd65536);
  assign beyond   = ~negative & (level >= {16'd0, outer});
  assign distance = outer - level[22:0];

  assign distance_shifted = distance >> shift;

  assign x      = {column, LANE_BIT};
  assign in_box = (x    >= box[12:0])  & (line >= box[25:13]) &
                  (x    <= box[38:26]) & (line <= box[51:39]);

  reg        zero_3;
  reg        full_3;
  reg [11:0] distance_3;

  always @(posedge clk) begin
    zero_3     <= ~in_box | ~active | (~inner & beyond);
    full_3     <= in_box & active & inner;
    distance_3 <= distance_shifted[11:0];
  end

  // ==== Ramp product ====

  // ramp is 2^23 / (width >> shift) and the shifted distance is at most
  // width >> shift, so the product never passes 2^23 and the clamp at 2048
  // is never reached.
  wire [23:0] sum;
  wire [23:0] carry;
  wire [23:0] product;

  dtm_multiplier #(
    .A_WIDTH (24),
    .B_WIDTH (12),
    .P_WIDTH (24),
    .ADDEND  (0),
    .OFFSET  (24'd2048)
  ) u_multiplier (
    .clk     (clk),
    .a       (ramp),
    .b       (distance_3),
    .addend  (24'd0),
    .sum     (sum),
    .carry   (carry)
  );

  assign product = sum + carry;

  reg zero_4;
  reg full_4;

  always @(posedge clk) begin
    zero_4 <= zero_3;
    full_4 <= full_3;
  end

  // ==== Weight ====

  // weight_next also feeds the sum of the lane's weights, formed beside
  // this register for the blend normaliser.
  always @(*) begin
    if (zero_4) begin
      weight_next = 12'd0;
    end
    else if (full_4) begin
      weight_next = 12'd2048;
    end
    else begin
      weight_next = product[23:12];
    end
  end

  always @(posedge clk) begin
    weight <= weight_next;
  end

endmodule

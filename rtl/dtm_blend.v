// ----------------------------------------------------------------------------
// dtm_blend.v
// Weighted or layered blend of the window curve values
// ----------------------------------------------------------------------------

module dtm_blend #(
  parameter NUM_WINDOWS = 2
) (
  input  wire                          clk,
  input  wire                          layered,
  input  wire [20:0]                   value_0,
  input  wire [(NUM_WINDOWS-1)*22-1:0] difference,
  input  wire [(NUM_WINDOWS-1)*12-1:0] weight,
  input  wire [12:0]                   weight_total,
  output reg  [19:0]                   level
);

  localparam ELLIPSES = NUM_WINDOWS - 1;

  // ==== Stage 6: window products ====

  wire [ELLIPSES*34-1:0] window_sum;
  wire [ELLIPSES*34-1:0] window_carry;

  genvar e;

  generate
    for (e = 0; e < ELLIPSES; e = e + 1) begin : window
      dtm_multiplier #(
        .A_WIDTH  (22),
        .B_WIDTH  (12),
        .P_WIDTH  (34),
        .A_SIGNED (1),
        .ADDEND   (0),
        .OFFSET   (34'd1024)
      ) u_multiplier (
        .clk      (clk),
        .a        (difference[e*22 +: 22]),
        .b        (weight[e*12 +: 12]),
        .addend   (34'd0),
        .sum      (window_sum[e*34 +: 34]),
        .carry    (window_carry[e*34 +: 34])
      );
    end
  endgenerate

  // ==== Stage 6: normaliser ====

  wire [11:0] weight_2;

  generate
    if (ELLIPSES > 1) begin : second_weight
      assign weight_2 = weight[23:12];
    end
    else begin : single_weight
      assign weight_2 = 12'd0;
    end
  endgenerate

  reg [12:0] normaliser_base;
  reg [8:0]  normaliser_step;

  always @(*) begin
    case (weight_total[12:8])
      5'd0:    begin normaliser_base = 13'd4096; normaliser_step = 9'd455; end
      5'd1:    begin normaliser_base = 13'd3641; normaliser_step = 9'd364; end
      5'd2:    begin normaliser_base = 13'd3277; normaliser_step = 9'd298; end
      5'd3:    begin normaliser_base = 13'd2979; normaliser_step = 9'd248; end
      5'd4:    begin normaliser_base = 13'd2731; normaliser_step = 9'd210; end
      5'd5:    begin normaliser_base = 13'd2521; normaliser_step = 9'd180; end
      5'd6:    begin normaliser_base = 13'd2341; normaliser_step = 9'd156; end
      5'd7:    begin normaliser_base = 13'd2185; normaliser_step = 9'd137; end
      5'd8:    begin normaliser_base = 13'd2048; normaliser_step = 9'd120; end
      5'd9:    begin normaliser_base = 13'd1928; normaliser_step = 9'd108; end
      5'd10:   begin normaliser_base = 13'd1820; normaliser_step = 9'd95;  end
      5'd11:   begin normaliser_base = 13'd1725; normaliser_step = 9'd87;  end
      5'd12:   begin normaliser_base = 13'd1638; normaliser_step = 9'd78;  end
      5'd13:   begin normaliser_base = 13'd1560; normaliser_step = 9'd71;  end
      5'd14:   begin normaliser_base = 13'd1489; normaliser_step = 9'd64;  end
      5'd15:   begin normaliser_base = 13'd1425; normaliser_step = 9'd60;  end
      default: begin normaliser_base = 13'd1365; normaliser_step = 9'd0;   end
    endcase
  end

  // base - rnd(step * offset, 8) as one floor, (base * 2^8 + 127 - step * offset) >> 8
  wire [20:0] normaliser_sum;
  wire [20:0] normaliser_carry;

  dtm_multiplier #(
    .A_WIDTH (9),
    .B_WIDTH (8),
    .P_WIDTH (21),
    .NEGATE  (1),
    .OFFSET  (21'd127)
  ) u_normaliser (
    .clk     (clk),
    .a       (normaliser_step),
    .b       (weight_total[7:0]),
    .addend  ({normaliser_base, 8'd0}),
    .sum     (normaliser_sum),
    .carry   (normaliser_carry)
  );

  reg [20:0] value_0_6;
  reg [11:0] weight_2_6;

  always @(posedge clk) begin
    value_0_6  <= value_0;
    weight_2_6 <= weight_2;
  end

  // ==== Stage 7: operands of the shared multiplier ====

  wire [33:0] window_product_1;
  wire [22:0] product_1;
  wire [22:0] product_2;
  wire [22:0] product_sum;

  assign window_product_1 = window_sum[33:0] + window_carry[33:0];
  assign product_1        = window_product_1[33:11];

  generate
    if (ELLIPSES > 1) begin : second_product
      wire [33:0] window_product_2;

      assign window_product_2 = window_sum[67:34] + window_carry[67:34];
      assign product_2        = window_product_2[33:11];
    end
    else begin : no_second_product
      assign product_2 = 23'd0;
    end
  endgenerate

  assign product_sum = product_1 + product_2;

  wire [20:0] normaliser;

  assign normaliser = normaliser_sum + normaliser_carry;

  // Layered mode needs y0 + p1 + p2 - rnd(w2 * p1, 11). The multiplier takes
  // ~p1 = -p1 - 1 and the addend 2047 + 2 * w2 pays back the missing w2, so
  // both modes end in one floor of a sum.
  reg [23:0] operand_a;
  reg [12:0] operand_b;
  reg [12:0] operand_c;
  reg [23:0] offset_term;
  reg [20:0] value_0_7;

  always @(posedge clk) begin
    if (layered) begin
      operand_a   <= ~{product_1[22], product_1};
      operand_b   <= {weight_2_6, 1'b0};
      operand_c   <= {weight_2_6 + 12'd1023, 1'b1};
      offset_term <= {product_sum[22], product_sum};
    end
    else begin
      operand_a   <= {product_sum[22], product_sum};
      operand_b   <= normaliser[20:8];
      operand_c   <= 13'd2048;
      offset_term <= 24'd0;
    end
    value_0_7 <= value_0_6;
  end

  // ==== Stage 8: shared multiplier ====

  wire [36:0] blend_sum;
  wire [36:0] blend_carry;

  dtm_multiplier #(
    .A_WIDTH  (24),
    .B_WIDTH  (13),
    .P_WIDTH  (37),
    .A_SIGNED (1)
  ) u_multiplier (
    .clk      (clk),
    .a        (operand_a),
    .b        (operand_b),
    .addend   ({24'd0, operand_c}),
    .sum      (blend_sum),
    .carry    (blend_carry)
  );

  reg [24:0] offset;

  always @(posedge clk) begin
    offset <= {4'd0, value_0_7} + {offset_term[23], offset_term};
  end

  // ==== Stage 9: normalise and clip ====

  // One full-adder row folds the offset in, so a single carry chain
  // completes the product and the sum.
  wire [36:0] offset_shifted;
  wire [36:0] merged_sum;
  wire [36:0] merged_carry;
  wire [36:0] blended;

  assign offset_shifted = {offset, 12'd0};
  assign merged_sum     = blend_sum ^ blend_carry ^ offset_shifted;
  assign merged_carry   = {(blend_sum[35:0] & blend_carry[35:0]) |
                           (blend_sum[35:0] & offset_shifted[35:0]) |
                           (blend_carry[35:0] & offset_shifted[35:0]), 1'b0};
  assign blended        = merged_sum + merged_carry;

  always @(posedge clk) begin
    if (blended[36]) begin
      level <= 20'd0;
    end
    else if (blended[35:32] != 4'd0) begin
      level <= 20'hFFFFF;
    end
    else begin
      level <= blended[31:12];
    end
  end

endmodule

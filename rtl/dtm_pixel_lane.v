// ----------------------------------------------------------------------------
// dtm_pixel_lane.v
// One pixel lane from maxRGB to output rounding
// ----------------------------------------------------------------------------

module dtm_pixel_lane #(
  parameter NUM_WINDOWS = 2,
  parameter LANE        = 0
) (
  input  wire                          clk,
  input  wire                          table_clk,

  input  wire [47:0]                   pixel_in,

  input  wire [NUM_WINDOWS-1:0]        table_write,
  input  wire [7:0]                    table_address,
  input  wire [33:0]                   table_data,

  input  wire [(NUM_WINDOWS-1)*12-1:0] weight_5,
  input  wire [12:0]                   weight_total_5,
  input  wire                          layered_6,
  input  wire [5:0]                    saturation_11,
  input  wire                          bypass_12,

  output reg  [47:0]                   pixel_out
);

  localparam ELLIPSES = NUM_WINDOWS - 1;

  genvar w;
  genvar c;

  // ==== Stage 1: maxRGB, leading one, index, fraction ====

  wire [3:0]  position;
  wire [3:0]  step;
  wire [10:0] fraction;

  dtm_normaliser u_normaliser (
    .pixel    (pixel_in),
    .peak     (),
    .position (position),
    .step     (step),
    .fraction (fraction)
  );

  reg [47:0] pixel_1;
  reg [3:0]  position_1;
  reg [3:0]  step_1;
  reg [10:0] fraction_1;

  always @(posedge clk) begin
    pixel_1    <= pixel_in;
    position_1 <= position;
    step_1     <= step;
    fraction_1 <= fraction;
  end

  // ==== Stages 2 and 3: table read ====

  // The builder writes only while no beat is at or ahead of the SRAM output,
  // so its address can take the port without holding the lane.
  wire [7:0]                address;
  wire [NUM_WINDOWS*34-1:0] read_data;

  assign address = (|table_write) ? table_address : {position_1, step_1};

  dtm_table_ram u_table_0 (
    .clk        (table_clk),
    .write      (table_write[0]),
    .address    (address),
    .write_data (table_data),
    .read_data  (read_data[33:0])
  );

  dtm_table_ram u_table_1 (
    .clk        (table_clk),
    .write      (table_write[1]),
    .address    (address),
    .write_data (table_data),
    .read_data  (read_data[67:34])
  );

  generate
    if (NUM_WINDOWS > 2) begin : third_window
      dtm_table_ram u_table_2 (
        .clk        (table_clk),
        .write      (table_write[2]),
        .address    (address),
        .write_data (table_data),
        .read_data  (read_data[101:68])
      );
    end
  endgenerate

  reg [47:0]               pixel_2;
  reg [3:0]                position_2;
  reg [3:0]                step_2;
  reg [10:0]               fraction_2;

  reg [47:0]               pixel_3;
  reg [3:0]                position_3;
  reg [3:0]                step_3;
  reg [10:0]               fraction_3;
  reg [NUM_WINDOWS*34-1:0] word_3;

  always @(posedge clk) begin
    pixel_2    <= pixel_1;
    position_2 <= position_1;
    step_2     <= step_1;
    fraction_2 <= fraction_1;

    pixel_3    <= pixel_2;
    position_3 <= position_2;
    step_3     <= step_2;
    fraction_3 <= fraction_2;
    word_3     <= read_data;
  end

  // ==== Stages 4 and 5: interpolation ====

  // base + rnd(slope * fraction, 9) as one floor, (base * 2^9 + 256 + slope * fraction) >> 9
  wire [NUM_WINDOWS*30-1:0] interpolated;

  generate
    for (w = 0; w < NUM_WINDOWS; w = w + 1) begin : interpolation
      wire [29:0] sum;
      wire [29:0] carry;

      dtm_multiplier #(
        .A_WIDTH (14),
        .B_WIDTH (11),
        .P_WIDTH (30),
        .OFFSET  (30'h100)
      ) u_multiplier (
        .clk     (clk),
        .a       (word_3[w*34+20 +: 14]),
        .b       (fraction_3),
        .addend  ({1'b0, word_3[w*34 +: 20], 9'h0}),
        .sum     (sum),
        .carry   (carry)
      );

      assign interpolated[w*30 +: 30] = sum + carry;
    end
  endgenerate

  reg [47:0] pixel_4;
  reg [3:0]  position_4;
  reg [3:0]  step_4;
  reg [10:0] fraction_4;

  always @(posedge clk) begin
    pixel_4    <= pixel_3;
    position_4 <= position_3;
    step_4     <= step_3;
    fraction_4 <= fraction_3;
  end

  // A window beyond the active count may read a table that was never
  // written. Its weight is zero, and the blend's Booth rows for a zero
  // weight are zero whatever the difference, so no mask is needed.
  reg [20:0]            value_0_5;
  reg [ELLIPSES*22-1:0] difference_5;

  always @(posedge clk) begin
    value_0_5 <= interpolated[29:9];
  end

  generate
    for (w = 1; w < NUM_WINDOWS; w = w + 1) begin : difference
      always @(posedge clk) begin
        difference_5[(w-1)*22 +: 22] <= {1'b0, interpolated[w*30+9 +: 21]} - {1'b0, interpolated[29:9]};
      end
    end
  endgenerate

  reg [47:0] pixel_5;
  reg [3:0]  position_5;
  reg [3:0]  step_5;
  reg [10:0] fraction_5;

  always @(posedge clk) begin
    pixel_5    <= pixel_4;
    position_5 <= position_4;
    step_5     <= step_4;
    fraction_5 <= fraction_4;
  end

  // ==== Stages 6 to 9: blend and reciprocal ====

  wire [19:0] level_9;

  dtm_blend #(
    .NUM_WINDOWS (NUM_WINDOWS)
  ) u_blend (
    .clk          (clk),
    .layered      (layered_6),
    .value_0      (value_0_5),
    .difference   (difference_5),
    .weight       (weight_5),
    .weight_total (weight_total_5),
    .level        (level_9)
  );

  reg [47:0] pixel_6;
  reg [3:0]  position_6;
  reg [3:0]  step_6;
  reg [10:0] fraction_6;

  reg [47:0] pixel_7;
  reg [3:0]  position_7;
  reg [3:0]  step_7;
  reg [10:0] fraction_7;

  always @(posedge clk) begin
    pixel_6    <= pixel_5;
    position_6 <= position_5;
    step_6     <= step_5;
    fraction_6 <= fraction_5;

    pixel_7    <= pixel_6;
    position_7 <= position_6;
    step_7     <= step_6;
    fraction_7 <= fraction_6;
  end

  wire [16:0] reciprocal_9;

  dtm_reciprocal u_reciprocal (
    .clk        (clk),
    .step       (step_7),
    .fraction   (fraction_7),
    .reciprocal (reciprocal_9)
  );

  reg [47:0] pixel_8;
  reg [3:0]  position_8;
  reg [47:0] pixel_9;
  reg [3:0]  position_9;

  always @(posedge clk) begin
    pixel_8    <= pixel_7;
    position_8 <= position_7;
    pixel_9    <= pixel_8;
    position_9 <= position_8;
  end

  // ==== Stages 10 and 11: gain ====

  wire [35:0] gain_sum;
  wire [35:0] gain_carry;
  wire [35:0] gain;

  dtm_multiplier #(
    .A_WIDTH (20),
    .B_WIDTH (17),
    .P_WIDTH (36),
    .ADDEND  (0),
    .OFFSET  (36'd32768)
  ) u_gain (
    .clk     (clk),
    .a       (level_9),
    .b       (reciprocal_9),
    .addend  (36'd0),
    .sum     (gain_sum),
    .carry   (gain_carry)
  );

  assign gain = gain_sum + gain_carry;

  reg [47:0] pixel_10;
  reg [3:0]  position_10;
  reg [19:0] level_10;

  always @(posedge clk) begin
    pixel_10    <= pixel_9;
    position_10 <= position_9;
    level_10    <= level_9;
  end

  // maxRGB again, for the channel distances
  wire [15:0] peak_10;

  dtm_normaliser u_peak (
    .pixel    (pixel_10),
    .peak     (peak_10),
    .position (),
    .step     (),
    .fraction ()
  );

  reg [47:0] pixel_11;
  reg [15:0] peak_11;
  reg [3:0]  position_11;
  reg [19:0] level_11;
  reg [19:0] gain_11;

  always @(posedge clk) begin
    pixel_11    <= pixel_10;
    peak_11     <= peak_10;
    position_11 <= position_10;
    level_11    <= level_10;
    gain_11     <= gain[35:16];
  end

  // ==== Stages 12 and 13: saturation weight, distances, bypass ====

  wire [25:0] saturation_sum;
  wire [25:0] saturation_carry;
  wire [25:0] saturation_product;

  dtm_multiplier #(
    .A_WIDTH (20),
    .B_WIDTH (6),
    .P_WIDTH (26),
    .ADDEND  (0),
    .OFFSET  (26'd4)
  ) u_saturation (
    .clk     (clk),
    .a       (gain_11),
    .b       (saturation_11),
    .addend  (26'd0),
    .sum     (saturation_sum),
    .carry   (saturation_carry)
  );

  assign saturation_product = saturation_sum + saturation_carry;

  reg [15:0] peak_12;
  reg [47:0] distance_12;
  reg [3:0]  position_12;
  reg [19:0] level_12;

  always @(posedge clk) begin
    peak_12     <= peak_11;
    distance_12 <= {peak_11 - pixel_11[47:32], peak_11 - pixel_11[31:16], peak_11 - pixel_11[15:0]};
    position_12 <= position_11;
    level_12    <= level_11;
  end

  // Distances are normalised like the mantissa, so the drop rounds at a
  // fixed bit: rnd(gain * distance, position) = rnd(gain * (distance << (15 - position)), 15).
  // Bypass and black run through the same datapath with level = 16 * maxRGB
  // and gain = 2^(position + 4), which gives back every channel exactly, so
  // the input pixel need not travel to the last stage.
  wire        pass;
  wire [3:0]  normalise;
  wire [19:0] level;
  wire [22:0] weighted_gain;

  assign pass          = bypass_12 | (peak_12 == 16'd0);
  assign normalise     = ~position_12;
  assign level         = pass ? {peak_12, 4'd0} : level_12;
  assign weighted_gain = pass ? (23'd16 << position_12) : saturation_product[25:3];

  reg [22:0] weighted_gain_13;
  reg [47:0] distance_13;
  reg [19:0] level_13;

  always @(posedge clk) begin
    weighted_gain_13 <= weighted_gain;
    distance_13      <= {distance_12[47:32] << normalise,
                         distance_12[31:16] << normalise,
                         distance_12[15:0]  << normalise};
    level_13         <= level;
  end

  // ==== Stages 14 and 15: channel drop, clip, round ====

  // One floor gives the drop, the subtraction and the output rounding,
  // out = (level * 2^15 + 2^14 - 1 + 2^18 - gain * distance) >> 19,
  // which is then clipped to 0..65535.
  generate
    for (c = 0; c < 3; c = c + 1) begin : channel
      wire [40:0] sum;
      wire [40:0] carry;
      wire [40:0] product;

      dtm_multiplier #(
        .A_WIDTH (23),
        .B_WIDTH (16),
        .P_WIDTH (41),
        .NEGATE  (1),
        .OFFSET  (41'h40000)
      ) u_multiplier (
        .clk     (clk),
        .a       (weighted_gain_13),
        .b       (distance_13[c*16 +: 16]),
        .addend  ({6'd0, level_13, 15'h3FFF}),
        .sum     (sum),
        .carry   (carry)
      );

      assign product = sum + carry;

      always @(posedge clk) begin
        if (product[40]) begin
          pixel_out[c*16 +: 16] <= 16'd0;
        end
        else if (product[39:35] != 5'd0) begin
          pixel_out[c*16 +: 16] <= 16'hFFFF;
        end
        else begin
          pixel_out[c*16 +: 16] <= product[34:19];
        end
      end
    end
  endgenerate

endmodule

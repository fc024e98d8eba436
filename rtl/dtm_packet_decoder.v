// ----------------------------------------------------------------------------
// dtm_packet_decoder.v
// Configuration packet checks and metadata writes
// ----------------------------------------------------------------------------

module dtm_packet_decoder (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  input  wire        config_valid,
  input  wire [63:0] config_word,
  input  wire [5:0]  config_address,
  input  wire        config_last,
  input  wire        pixel_take,
  input  wire        in_frame,
  input  wire        bank,

  output wire        meta_write,
  output wire [6:0]  meta_address,
  output wire [63:0] meta_data,

  output reg         start,
  output reg         packet_closed,
  output reg  [12:0] frame_height
);

  localparam PACKET_TYPE   = 8'h40;
  localparam MIN_SEMI_AXIS = 13'd16;
  localparam ROTATION_MAX  = 16'h4000;
  localparam ROTATION_MIN  = 16'hC000;

  // ==== Beat register ====

  reg        beat_valid;
  reg [63:0] word;
  reg [5:0]  address;
  reg        last;
  reg        beat_in_frame;

  reg        in_packet;
  reg [6:0]  index;
  reg [1:0]  windows;
  reg        malformed;
  reg        dropped;
  reg [12:0] height_candidate;

  wire beat_clk;
  wire state_clk;

  dtm_clock_gate u_gate_beat (
    .clk         (clk),
    .enable      (rst | config_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  // Packet state is clocked only while a beat is in hand, a packet is open
  // and a pixel beat may cut it, or a closing pulse has to fall.
  dtm_clock_gate u_gate_state (
    .clk         (clk),
    .enable      (rst | config_valid | beat_valid | packet_closed | (pixel_take & in_packet)),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always @(posedge beat_clk) begin
    word          <= config_word;
    address       <= config_address;
    last          <= config_last;
    beat_in_frame <= in_frame;
  end

  // ==== Word checks ====

  wire        first;
  wire [6:0]  index_now;
  wire [1:0]  windows_now;
  wire        dropped_now;
  wire [2:0]  header_span;
  wire [15:0] cosine;
  wire [15:0] sine;
  wire [12:0] semi_major;
  wire [12:0] semi_minor;
  wire [12:0] external_major;
  wire        header_bad;
  wire        peak_bad;
  wire        rotation_checked;
  wire        rotation_bad;
  wire        axes_checked;
  wire        axes_bad;
  wire        sequence_bad;
  wire        end_bad;
  wire        malformed_now;

  assign first       = !in_packet;
  assign index_now   = first ? 7'd0 : index;
  assign windows_now = first ? word[17:16] : windows;
  assign dropped_now = first ? beat_in_frame : dropped;
  assign header_span = {1'b0, word[17:16]} + 3'd1;

  // Header and settings
  assign header_bad = (address == 6'd0)
                    & ((word[7:0] != PACKET_TYPE)
                     | (word[17:16] == 2'd0)
                     | (word[15:8] != {1'b0, header_span, 4'd0}));

  assign peak_bad = (address == 6'd1) & (word[15:8] == 8'd0);

  // Elliptical windows 1 and 2
  assign cosine         = word[47:32];
  assign sine           = word[63:48];
  assign semi_major     = word[12:0];
  assign semi_minor     = word[28:16];
  assign external_major = word[44:32];

  assign rotation_checked = ((address == 6'd39) & windows_now[1])
                          | ((address == 6'd55) & (&windows_now));

  // Signed limits of plus and minus 16384 as unsigned compares
  assign rotation_bad = (cosine[15] ? (cosine < ROTATION_MIN) : (cosine > ROTATION_MAX))
                      | (sine[15]   ? (sine   < ROTATION_MIN) : (sine   > ROTATION_MAX));

  assign axes_checked = ((address == 6'd40) & windows_now[1])
                      | ((address == 6'd56) & (&windows_now));

  assign axes_bad = (semi_major < MIN_SEMI_AXIS)
                  | (semi_minor < MIN_SEMI_AXIS)
                  | (external_major <= semi_major)
                  | ({3'd0, external_major} > {semi_major, 3'd0});

  // Sequence and length
  assign sequence_bad = {1'b0, address} != index_now;
  assign end_bad      = last & (index_now != {1'b0, windows_now, 4'hF});

  assign malformed_now = (!first & malformed)
                       | header_bad
                       | peak_bad
                       | (rotation_checked & rotation_bad)
                       | (axes_checked & axes_bad)
                       | sequence_bad
                       | end_bad;

  // ==== Metadata write ====

  assign meta_write   = beat_valid & !dropped_now;
  assign meta_address = {bank, address};
  assign meta_data    = word;

  // ==== Packet state ====

  always @(posedge state_clk) begin
    if (rst) begin
      beat_valid    <= 1'b0;
      in_packet     <= 1'b0;
      start         <= 1'b0;
      packet_closed <= 1'b0;
      frame_height  <= 13'd0;
    end
    else begin
      beat_valid    <= config_valid;
      start         <= beat_valid & last & !malformed_now & !dropped_now;
      packet_closed <= beat_valid & last;

      if (beat_valid & last & !malformed_now) begin
        frame_height <= height_candidate;
      end

      // A pixel beat closes an open packet after the beat ahead of it
      if (pixel_take) begin
        in_packet <= 1'b0;
      end
      else if (beat_valid) begin
        in_packet <= !last;
      end
    end
  end

  always @(posedge state_clk) begin
    if (beat_valid) begin
      index     <= index_now + 7'd1;
      windows   <= windows_now;
      malformed <= malformed_now;
      dropped   <= dropped_now;
    end

    if (beat_valid & (address == 6'd1)) begin
      height_candidate <= word[28:16];
    end
  end

endmodule

// ----------------------------------------------------------------------------
// dtm_stream_control.v
// Input and output handshakes, frame counters, advance
// ----------------------------------------------------------------------------

module dtm_stream_control (
  input  wire        clk,
  input  wire        rst,
  input  wire        reset_seen,
  input  wire        reset_early,
  input  wire        scan_en,

  input  wire        s_axis_tvalid,
  output reg         s_axis_tready,
  input  wire [95:0] s_axis_tdata,
  input  wire [1:0]  s_axis_tuser,
  input  wire        s_axis_tlast,

  output reg         m_axis_tvalid,
  input  wire        m_axis_tready,
  output wire [95:0] m_axis_tdata,
  output wire        m_axis_tuser,
  output wire        m_axis_tlast,

  output reg         advance,
  output wire        pipe_in_valid,
  output wire [95:0] pipe_in_data,
  output wire        pipe_in_sof,
  output wire        pipe_in_last,
  input  wire        pipe_out_valid,
  input  wire [95:0] pipe_out_data,
  input  wire        pipe_out_sof,
  input  wire        pipe_out_last,

  output wire        config_valid,
  output wire [63:0] config_word,
  output wire [5:0]  config_address,
  output wire        config_last,
  output wire        pixel_take,
  output wire        in_frame,
  input  wire [12:0] frame_height,
  input  wire        packet_closed,

  input  wire        build_busy,
  input  wire        build_done,
  output reg         bank
);

  // Beats are kept as {last, config, sof, data} in and {last, sof, data} out
  localparam LAST        = 98;
  localparam CONFIG      = 97;
  localparam SOF         = 96;
  localparam OUTPUT_LAST = 97;

  // ==== Input register ====

  reg        input_valid;
  reg [98:0] input_beat;

  wire input_clk;
  wire accept;
  wire take_pixel;
  wire take_config;
  wire take;
  wire advance_next;
  wire input_stuck;

  assign accept = s_axis_tvalid & s_axis_tready;

  dtm_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (rst | accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always @(posedge input_clk) begin
    input_beat <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
  end

  assign take_pixel  = input_valid & !input_beat[CONFIG] & advance;
  assign take_config = input_valid & input_beat[CONFIG];
  assign take        = take_pixel | take_config;

  always @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end
    else begin
      input_valid <= accept | (input_valid & !take);
    end
  end

  // ==== Input ready ====

  reg  pending;
  wire packet_end;

  assign packet_end = accept & s_axis_tuser[1] & s_axis_tlast;

  // A packet's last beat holds every beat off until its build has run or the
  // packet is dropped. Pending falls in the cycle after the decoder's closing
  // pulse, which is the cycle in which the builder's busy rises.
  always @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end
    else begin
      pending <= packet_end | (pending & !packet_closed);
    end
  end

  // A pixel beat in the input register next cycle leaves only if the lanes
  // advance then, and that decision is already known here. Deciding ready
  // from it and from the beat on the pins keeps the register from ever
  // holding two beats, and never accepts in the cycle after a packet's end.
  assign input_stuck = !advance_next
                     & (accept ? !s_axis_tuser[1] : (input_valid & !take));

  // Ready drops at the first edge at which the pin is sampled low, whatever
  // the width of the pulse, stays low while the pin register, the trunk or
  // this unit's leaf is high, and rises only after the leaf has fallen. All
  // leaves are one register behind the trunk, so none is in reset then.
  always @(posedge clk) begin
    s_axis_tready <= !reset_seen
                   & !reset_early
                   & !rst
                   & !packet_end
                   & !pending
                   & !build_busy
                   & !input_stuck;
  end

  // ==== Pixel pipe and decoder feed ====

  assign pipe_in_valid  = input_valid & !input_beat[CONFIG];
  assign pipe_in_data   = input_beat[95:0];
  assign pipe_in_sof    = input_beat[SOF];
  assign pipe_in_last   = input_beat[LAST];

  assign config_valid   = take_config;
  assign config_word    = input_beat[63:0];
  assign config_address = input_beat[69:64];
  assign config_last    = input_beat[LAST];
  assign pixel_take     = take_pixel;

  // ==== Frame and bank ====

  reg  [12:0] lines_left;
  reg         built;
  wire        frame_start;
  wire        line_end;
  wire [12:0] lines_base;
  wire        swap;

  assign frame_start = take_pixel & input_beat[SOF];
  assign line_end    = take_pixel & input_beat[LAST];
  assign lines_base  = frame_start ? frame_height : lines_left;
  assign in_frame    = lines_left != 13'd0;
  assign swap        = frame_start & (built | build_done);

  // Lines left in the frame
  always @(posedge clk) begin
    if (rst) begin
      lines_left <= 13'd0;
    end
    else if (frame_start | line_end) begin
      lines_left <= lines_base - {12'd0, line_end & (lines_base != 13'd0)};
    end
  end

  // Bank swap
  always @(posedge clk) begin
    if (rst) begin
      built <= 1'b0;
      bank  <= 1'b0;
    end
    else begin
      built <= !swap & (built | build_done);
      bank  <= bank ^ swap;
    end
  end

  // ==== Output register and skid ====

  reg        output_skid_read;
  reg  [1:0] output_skid_count;
  reg [97:0] output_beat;
  reg [97:0] output_skid_beat_0;
  reg [97:0] output_skid_beat_1;

  wire        output_clk;
  wire        output_skid_clk_0;
  wire        output_skid_clk_1;
  wire        push;
  wire        output_load;
  wire        skid_empty;
  wire        skid_write;
  wire        push_to_skid;
  wire        skid_to_output;
  wire [97:0] pipe_out_beat;
  wire [97:0] skid_head;
  wire [2:0]  output_fill;

  assign push           = advance & pipe_out_valid;
  assign pipe_out_beat  = {pipe_out_last, pipe_out_sof, pipe_out_data};
  assign skid_empty     = output_skid_count == 2'd0;
  assign skid_write     = output_skid_read ^ output_skid_count[0];
  assign skid_head      = output_skid_read ? output_skid_beat_1 : output_skid_beat_0;

  // The live ready loads the output register, and a refused beat stays put
  assign output_load    = m_axis_tready | !m_axis_tvalid;
  assign push_to_skid   = push & !(output_load & skid_empty);
  assign skid_to_output = output_load & !skid_empty;

  dtm_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (rst | (output_load & (push | !skid_empty))),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  dtm_clock_gate u_gate_output_skid_0 (
    .clk         (clk),
    .enable      (rst | (push_to_skid & !skid_write)),
    .test_enable (scan_en),
    .gated_clk   (output_skid_clk_0)
  );

  dtm_clock_gate u_gate_output_skid_1 (
    .clk         (clk),
    .enable      (rst | (push_to_skid & skid_write)),
    .test_enable (scan_en),
    .gated_clk   (output_skid_clk_1)
  );

  // Output register, oldest beat first. Its start-of-frame and last flags
  // are reset (the gate's enable holds rst), so that no control output is
  // unknown after reset; the data are not.
  always @(posedge output_clk) begin
    output_beat <= skid_empty ? pipe_out_beat : skid_head;
    if (rst) begin
      output_beat[SOF]         <= 1'b0;
      output_beat[OUTPUT_LAST] <= 1'b0;
    end
  end

  // Skid entries
  always @(posedge output_skid_clk_0) begin
    output_skid_beat_0 <= pipe_out_beat;
  end

  always @(posedge output_skid_clk_1) begin
    output_skid_beat_1 <= pipe_out_beat;
  end

  always @(posedge clk) begin
    if (rst | reset_early | reset_seen) begin
      m_axis_tvalid <= 1'b0;
    end
    else if (output_load) begin
      m_axis_tvalid <= push | !skid_empty;
    end
  end

  // Skid pointers
  always @(posedge clk) begin
    if (rst) begin
      output_skid_read  <= 1'b0;
      output_skid_count <= 2'd0;
    end
    else begin
      output_skid_read  <= output_skid_read ^ skid_to_output;
      output_skid_count <= output_skid_count + {1'b0, push_to_skid} - {1'b0, skid_to_output};
    end
  end

  assign m_axis_tdata = output_beat[95:0];
  assign m_axis_tuser = output_beat[SOF];
  assign m_axis_tlast = output_beat[OUTPUT_LAST];

  // ==== Lane advance ====

  // Count the beat now leaving the pipe but no beat leaving the port, so the
  // three output entries hold every beat that the registered advance lets in.
  assign output_fill = {2'd0, m_axis_tvalid} + {1'b0, output_skid_count} + {2'd0, push};

  assign advance_next = output_fill <= 3'd2;

  always @(posedge clk) begin
    if (rst) begin
      advance <= 1'b1;
    end
    else begin
      advance <= advance_next;
    end
  end

endmodule

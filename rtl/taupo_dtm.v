// ----------------------------------------------------------------------------
// taupo_dtm.v
// Dynamic tone-mapping block top level
// ----------------------------------------------------------------------------

module taupo_dtm #(
  parameter NUM_WINDOWS = 2
) (
  input  wire        core_clk,
  input  wire        core_rst_n,

  input  wire        scan_en,
  // Scan chains are stitched in the flow
  // verilator lint_off UNUSEDSIGNAL
  input  wire [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [7:0]  scan_out,

  input  wire        s_axis_tvalid,
  output wire        s_axis_tready,
  input  wire [95:0] s_axis_tdata,
  input  wire [1:0]  s_axis_tuser,
  input  wire        s_axis_tlast,

  output wire        m_axis_tvalid,
  input  wire        m_axis_tready,
  output wire [95:0] m_axis_tdata,
  output wire        m_axis_tuser,
  output wire        m_axis_tlast
);

  localparam ELLIPSES = NUM_WINDOWS - 1;

  assign scan_out = 8'd0;

  // ==== Reset tree ====

  wire reset_seen;
  wire reset_early;
  wire stream_reset;
  wire decoder_reset;
  wire builder_reset;
  wire pipe_reset;

  dtm_reset_tree u_reset (
    .clk           (core_clk),
    .reset_n       (core_rst_n),
    .reset_seen    (reset_seen),
    .reset_early   (reset_early),
    .stream_reset  (stream_reset),
    .decoder_reset (decoder_reset),
    .builder_reset (builder_reset),
    .pipe_reset    (pipe_reset)
  );

  // ==== Stream control ====

  wire        advance;
  wire        pipe_in_valid;
  wire [95:0] pipe_in_data;
  wire        pipe_in_sof;
  wire        pipe_in_last;
  wire        pipe_out_valid;
  wire [95:0] pipe_out_data;
  wire        pipe_out_sof;
  wire        pipe_out_last;

  wire        config_valid;
  wire [63:0] config_word;
  wire [5:0]  config_address;
  wire        config_last;
  wire        pixel_take;
  wire        in_frame;
  wire [12:0] frame_height;
  wire        packet_closed;

  wire        build_start;
  wire        build_busy;
  wire        build_done;
  wire        bank;

  dtm_stream_control u_stream (
    .clk            (core_clk),
    .rst            (stream_reset),
    .reset_seen     (reset_seen),
    .reset_early    (reset_early),
    .scan_en        (scan_en),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast),
    .advance        (advance),
    .pipe_in_valid  (pipe_in_valid),
    .pipe_in_data   (pipe_in_data),
    .pipe_in_sof    (pipe_in_sof),
    .pipe_in_last   (pipe_in_last),
    .pipe_out_valid (pipe_out_valid),
    .pipe_out_data  (pipe_out_data),
    .pipe_out_sof   (pipe_out_sof),
    .pipe_out_last  (pipe_out_last),
    .config_valid   (config_valid),
    .config_word    (config_word),
    .config_address (config_address),
    .config_last    (config_last),
    .pixel_take     (pixel_take),
    .in_frame       (in_frame),
    .frame_height   (frame_height),
    .packet_closed  (packet_closed),
    .build_busy     (build_busy),
    .build_done     (build_done),
    .bank           (bank)
  );

  // ==== Packet decoder and metadata SRAM ====

  wire        meta_write;
  wire [6:0]  meta_write_address;
  wire [63:0] meta_write_data;
  wire        meta_read;
  wire [6:0]  meta_read_address;
  wire [63:0] meta_read_data;

  dtm_packet_decoder u_decoder (
    .clk            (core_clk),
    .rst            (decoder_reset),
    .scan_en        (scan_en),
    .config_valid   (config_valid),
    .config_word    (config_word),
    .config_address (config_address),
    .config_last    (config_last),
    .pixel_take     (pixel_take),
    .in_frame       (in_frame),
    .bank           (bank),
    .meta_write     (meta_write),
    .meta_address   (meta_write_address),
    .meta_data      (meta_write_data),
    .start          (build_start),
    .packet_closed  (packet_closed),
    .frame_height   (frame_height)
  );

  dtm_meta_ram u_meta_ram (
    .clk           (core_clk),
    .write         (meta_write),
    .write_address (meta_write_address),
    .write_data    (meta_write_data),
    .read          (meta_read),
    .read_address  (meta_read_address),
    .read_data     (meta_read_data)
  );

  // ==== Curve builder ====

  wire                     table_write_ok;
  wire                     pipe_empty;
  wire [NUM_WINDOWS-1:0]   table_write;
  wire [7:0]               table_address;
  wire [33:0]              table_data;

  wire                     params_valid;
  wire                     params_enable;
  wire                     params_layered;
  wire [5:0]               params_saturation;
  wire [1:0]               params_count;

  wire [ELLIPSES*56-1:0]   ell_q_start_0;
  wire [ELLIPSES*56-1:0]   ell_q_start_1;
  wire [ELLIPSES*56-1:0]   ell_dq_row_0;
  wire [ELLIPSES*56-1:0]   ell_dq_row_1;
  wire [ELLIPSES*56-1:0]   ell_dq_x_0;
  wire [ELLIPSES*56-1:0]   ell_dq_x_1;
  wire [ELLIPSES*56-1:0]   ell_step_x;
  wire [ELLIPSES*56-1:0]   ell_step_y;
  wire [ELLIPSES*56-1:0]   ell_step_xy;
  wire [ELLIPSES*23-1:0]   ell_outer;
  wire [ELLIPSES*4-1:0]    ell_shift;
  wire [ELLIPSES*24-1:0]   ell_ramp;
  wire [ELLIPSES*52-1:0]   ell_box;

  dtm_curve_builder #(
    .NUM_WINDOWS (NUM_WINDOWS)
  ) u_builder (
    .clk               (core_clk),
    .rst               (builder_reset),
    .scan_en           (scan_en),
    .start             (build_start),
    .bank              (bank),
    .meta_read         (meta_read),
    .meta_address      (meta_read_address),
    .meta_data         (meta_read_data),
    .busy              (build_busy),
    .done              (build_done),
    .table_write_ok    (table_write_ok),
    .commit_ok         (pipe_empty),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_data        (table_data),
    .params_valid      (params_valid),
    .params_enable     (params_enable),
    .params_layered    (params_layered),
    .params_saturation (params_saturation),
    .params_count      (params_count),
    .ell_q_start_0     (ell_q_start_0),
    .ell_q_start_1     (ell_q_start_1),
    .ell_dq_row_0      (ell_dq_row_0),
    .ell_dq_row_1      (ell_dq_row_1),
    .ell_dq_x_0        (ell_dq_x_0),
    .ell_dq_x_1        (ell_dq_x_1),
    .ell_step_x        (ell_step_x),
    .ell_step_y        (ell_step_y),
    .ell_step_xy       (ell_step_xy),
    .ell_outer         (ell_outer),
    .ell_shift         (ell_shift),
    .ell_ramp          (ell_ramp),
    .ell_box           (ell_box)
  );

  // ==== Pixel pipe ====

  // verilator lint_off UNUSEDSIGNAL
  // verilator lint_on UNUSEDSIGNAL

  dtm_pixel_pipe #(
    .NUM_WINDOWS (NUM_WINDOWS)
  ) u_pixel_pipe (
    .clk               (core_clk),
    .rst               (pipe_reset),
    .scan_en           (scan_en),
    .advance           (advance),
    .in_valid          (pipe_in_valid),
    .in_data           (pipe_in_data),
    .in_sof            (pipe_in_sof),
    .in_last           (pipe_in_last),
    .out_valid         (pipe_out_valid),
    .out_data          (pipe_out_data),
    .out_sof           (pipe_out_sof),
    .out_last          (pipe_out_last),
    .pipe_empty        (pipe_empty),
    .table_write_ok    (table_write_ok),
    .params_valid      (params_valid),
    .params_enable     (params_enable),
    .params_layered    (params_layered),
    .params_saturation (params_saturation),
    .params_count      (params_count),
    .ell_q_start_0     (ell_q_start_0),
    .ell_q_start_1     (ell_q_start_1),
    .ell_dq_row_0      (ell_dq_row_0),
    .ell_dq_row_1      (ell_dq_row_1),
    .ell_dq_x_0        (ell_dq_x_0),
    .ell_dq_x_1        (ell_dq_x_1),
    .ell_step_x        (ell_step_x),
    .ell_step_y        (ell_step_y),
    .ell_step_xy       (ell_step_xy),
    .ell_outer         (ell_outer),
    .ell_shift         (ell_shift),
    .ell_ramp          (ell_ramp),
    .ell_box           (ell_box),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_data        (table_data)
  );

endmodule

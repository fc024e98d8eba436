// ----------------------------------------------------------------------------
// dtm_pixel_pipe.v
// Two pixel lanes with window weighting and frame parameters
// ----------------------------------------------------------------------------

module dtm_pixel_pipe #(
  parameter NUM_WINDOWS = 2
) (
  input  wire                          clk,
  input  wire                          rst,
  input  wire                          scan_en,

  input  wire                          advance,
  input  wire                          in_valid,
  input  wire [95:0]                   in_data,
  input  wire                          in_sof,
  input  wire                          in_last,

  output wire                          out_valid,
  output wire [95:0]                   out_data,
  output wire                          out_sof,
  output wire                          out_last,

  output wire                          pipe_empty,
  output wire                          table_write_ok,

  input  wire                          params_valid,
  input  wire                          params_enable,
  input  wire                          params_layered,
  input  wire [5:0]                    params_saturation,
  input  wire [1:0]                    params_count,

  input  wire [(NUM_WINDOWS-1)*56-1:0] ell_q_start_0,
  input  wire [(NUM_WINDOWS-1)*56-1:0] ell_q_start_1,
  input  wire [(NUM_WINDOWS-1)*56-1:0] ell_dq_row_0,
  input  wire [(NUM_WINDOWS-1)*56-1:0] ell_dq_row_1,
  input  wire [(NUM_WINDOWS-1)*56-1:0] ell_dq_x_0,
  input  wire [(NUM_WINDOWS-1)*56-1:0] ell_dq_x_1,
  input  wire [(NUM_WINDOWS-1)*56-1:0] ell_step_x,
  input  wire [(NUM_WINDOWS-1)*56-1:0] ell_step_y,
  input  wire [(NUM_WINDOWS-1)*56-1:0] ell_step_xy,
  input  wire [(NUM_WINDOWS-1)*23-1:0] ell_outer,
  input  wire [(NUM_WINDOWS-1)*4-1:0]  ell_shift,
  input  wire [(NUM_WINDOWS-1)*24-1:0] ell_ramp,
  input  wire [(NUM_WINDOWS-1)*52-1:0] ell_box,

  input  wire [NUM_WINDOWS-1:0]        table_write,
  input  wire [7:0]                    table_address,
  input  wire [33:0]                   table_data
);

  localparam PIPE_DEPTH = 15;
  localparam ELLIPSES   = NUM_WINDOWS - 1;

  // ==== Beat flags ====

  reg [PIPE_DEPTH:1] valid;
  reg [PIPE_DEPTH:1] sof;
  reg [PIPE_DEPTH:1] last;
  reg                row_end;

  // ==== Clock gates ====

  wire lane_enable;
  wire table_enable;
  wire window_enable;
  wire row_enable;
  wire frame_enable;
  wire ramp_enable;
  wire lane_clk;
  wire table_clk;
  wire window_clk;
  wire row_clk;
  wire frame_clk;
  wire ramp_clk;

  assign pipe_empty     = ~|valid;
  assign table_write_ok = ~(valid[1] | valid[2]);

  // The SRAM output is a pipe stage, so the tables are clocked exactly when
  // the lanes are, plus the builder's writes.
  assign lane_enable   = rst | (advance & (in_valid | ~pipe_empty));
  assign table_enable  = lane_enable | (|table_write);
  assign window_enable = advance & valid[1];
  assign row_enable    = advance & valid[1] & (sof[1] | row_end);
  assign frame_enable  = advance & valid[1] & sof[1];
  assign ramp_enable   = advance & valid[2] & sof[2];

  dtm_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  dtm_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_enable),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  dtm_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  dtm_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_enable),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  dtm_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_enable),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  dtm_clock_gate u_ramp_gate (
    .clk         (clk),
    .enable      (ramp_enable),
    .test_enable (scan_en),
    .gated_clk   (ramp_clk)
  );

  // ==== Beat shift ====

  always @(posedge lane_clk) begin
    if (rst) begin
      valid <= {PIPE_DEPTH{1'b0}};
    end
    else begin
      valid <= {valid[PIPE_DEPTH-1:1], in_valid};
    end
    sof  <= {sof[PIPE_DEPTH-1:1], in_sof};
    last <= {last[PIPE_DEPTH-1:1], in_last};
  end

  assign out_valid = valid[PIPE_DEPTH];
  assign out_sof   = sof[PIPE_DEPTH];
  assign out_last  = last[PIPE_DEPTH];

  // ==== Frame parameters ====

  // The start-of-frame beat copies the pending set into stage 1, and every
  // beat then carries its own flags down the pipe. A copy taken later from
  // the pending set could see a build that finished while a short frame sat
  // stalled in the pipe.
  wire [ELLIPSES-1:0] active;

  genvar e;

  generate
    for (e = 0; e < ELLIPSES; e = e + 1) begin : window_count
      assign active[e] = (params_count > e + 1);
    end
  endgenerate

  reg                bypass_1;
  reg                layered_1;
  reg [5:0]          saturation_1;
  reg [ELLIPSES-1:0] active_1;

  always @(posedge lane_clk) begin
    if (rst) begin
      bypass_1 <= 1'b1;
    end
    else if (in_valid & in_sof) begin
      bypass_1 <= ~(params_valid & params_enable);
    end
    if (in_valid & in_sof) begin
      layered_1    <= params_layered;
      saturation_1 <= params_saturation;
      active_1     <= active;
    end
  end

  // saturation holds stages 2 to 11, six bits each, stage 2 lowest
  reg [12:2]         bypass;
  reg [6:2]          layered;
  reg [6*10-1:0]     saturation;
  reg [ELLIPSES-1:0] active_2;

  always @(posedge lane_clk) begin
    bypass     <= {bypass[11:2], bypass_1};
    layered    <= {layered[5:2], layered_1};
    saturation <= {saturation[6*9-1:0], saturation_1};
    active_2   <= active_1;
  end

  // ==== Window geometry copies ====

  // Taken from the pending set as the start-of-frame beat enters the stage
  // that uses them. No build can finish while that beat is at or ahead of
  // the SRAM output, so the set is still the one it entered with.
  reg [ELLIPSES*56-1:0] step_x;
  reg [ELLIPSES*56-1:0] step_y;
  reg [ELLIPSES*56-1:0] step_xy;
  reg [ELLIPSES*23-1:0] outer;
  reg [ELLIPSES*4-1:0]  shift;
  reg [ELLIPSES*52-1:0] box;
  reg [ELLIPSES*24-1:0] ramp;

  always @(posedge frame_clk) begin
    step_x  <= ell_step_x;
    step_y  <= ell_step_y;
    step_xy <= ell_step_xy;
    outer   <= ell_outer;
    shift   <= ell_shift;
    box     <= ell_box;
  end

  always @(posedge ramp_clk) begin
    ramp <= ell_ramp;
  end

  // ==== Frame position ====

  reg [11:0] column;
  reg [12:0] line;

  always @(posedge window_clk) begin
    if (sof[1]) begin
      column <= 12'd0;
      line   <= 13'd0;
    end
    else if (row_end) begin
      column <= 12'd0;
      line   <= line + 13'd1;
    end
    else begin
      column <= column + 12'd1;
    end
    row_end <= last[1];
  end

  // ==== Window weights ====

  wire [ELLIPSES*12-1:0] weight_next_0;
  wire [ELLIPSES*12-1:0] weight_next_1;
  wire [ELLIPSES*12-1:0] weight_0;
  wire [ELLIPSES*12-1:0] weight_1;

  generate
    for (e = 0; e < ELLIPSES; e = e + 1) begin : window
      dtm_window_weight #(
        .LANE           (0)
      ) u_weight_0 (
        .clk            (lane_clk),
        .accumulate_clk (window_clk),
        .row_clk        (row_clk),
        .new_frame      (sof[1]),
        .last           (last[1]),
        .q_start        (ell_q_start_0[e*56 +: 56]),
        .dq_row         (ell_dq_row_0[e*56 +: 56]),
        .dq_x           (ell_dq_x_0[e*56 +: 56]),
        .step_x         (step_x[e*56 +: 56]),
        .step_y         (step_y[e*56 +: 56]),
        .step_xy        (step_xy[e*56 +: 56]),
        .column         (column),
        .line           (line),
        .active         (active_2[e]),
        .outer          (outer[e*23 +: 23]),
        .shift          (shift[e*4 +: 4]),
        .box            (box[e*52 +: 52]),
        .ramp           (ramp[e*24 +: 24]),
        .weight_next    (weight_next_0[e*12 +: 12]),
        .weight         (weight_0[e*12 +: 12])
      );

      dtm_window_weight #(
        .LANE           (1)
      ) u_weight_1 (
        .clk            (lane_clk),
        .accumulate_clk (window_clk),
        .row_clk        (row_clk),
        .new_frame      (sof[1]),
        .last           (last[1]),
        .q_start        (ell_q_start_1[e*56 +: 56]),
        .dq_row         (ell_dq_row_1[e*56 +: 56]),
        .dq_x           (ell_dq_x_1[e*56 +: 56]),
        .step_x         (step_x[e*56 +: 56]),
        .step_y         (step_y[e*56 +: 56]),
        .step_xy        (step_xy[e*56 +: 56]),
        .column         (column),
        .line           (line),
        .active         (active_2[e]),
        .outer          (outer[e*23 +: 23]),
        .shift          (shift[e*4 +: 4]),
        .box            (box[e*52 +: 52]),
        .ramp           (ramp[e*24 +: 24]),
        .weight_next    (weight_next_1[e*12 +: 12]),
        .weight         (weight_1[e*12 +: 12])
      );
    end
  endgenerate

  reg [12:0] weight_total_0;
  reg [12:0] weight_total_1;

  generate
    if (ELLIPSES > 1) begin : two_ellipses
      always @(posedge lane_clk) begin
        weight_total_0 <= weight_next_0[11:0] + weight_next_0[23:12];
        weight_total_1 <= weight_next_1[11:0] + weight_next_1[23:12];
      end
    end
    else begin : one_ellipse
      always @(posedge lane_clk) begin
        weight_total_0 <= {1'b0, weight_next_0};
        weight_total_1 <= {1'b0, weight_next_1};
      end
    end
  endgenerate

  // ==== Lanes ====

  dtm_pixel_lane #(
    .NUM_WINDOWS    (NUM_WINDOWS),
    .LANE           (0)
  ) u_lane_0 (
    .clk            (lane_clk),
    .table_clk      (table_clk),
    .pixel_in       (in_data[47:0]),
    .table_write    (table_write),
    .table_address  (table_address),
    .table_data     (table_data),
    .weight_5       (weight_0),
    .weight_total_5 (weight_total_0),
    .layered_6      (layered[6]),
    .saturation_11  (saturation[6*9 +: 6]),
    .bypass_12      (bypass[12]),
    .pixel_out      (out_data[47:0])
  );

  dtm_pixel_lane #(
    .NUM_WINDOWS    (NUM_WINDOWS),
    .LANE           (1)
  ) u_lane_1 (
    .clk            (lane_clk),
    .table_clk      (table_clk),
    .pixel_in       (in_data[95:48]),
    .table_write    (table_write),
    .table_address  (table_address),
    .table_data     (table_data),
    .weight_5       (weight_1),
    .weight_total_5 (weight_total_1),
    .layered_6      (layered[6]),
    .saturation_11  (saturation[6*9 +: 6]),
    .bypass_12      (bypass[12]),
    .pixel_out      (out_data[95:48])
  );

endmodule

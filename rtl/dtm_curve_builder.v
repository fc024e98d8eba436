// ----------------------------------------------------------------------------
// dtm_curve_builder.v
// Curve tables and per-frame parameter set from a packet
// ----------------------------------------------------------------------------

module dtm_curve_builder #(
  parameter NUM_WINDOWS = 2
) (
  input  wire                          clk,
  input  wire                          rst,
  input  wire                          scan_en,
  input  wire                          start,
  input  wire                          bank,
  output reg                           meta_read,
  output reg  [6:0]                    meta_address,
  input  wire [63:0]                   meta_data,
  output reg                           busy,
  output reg                           done,
  input  wire                          table_write_ok,
  input  wire                          commit_ok,
  output wire [NUM_WINDOWS-1:0]        table_write,
  output reg  [7:0]                    table_address,
  output reg  [33:0]                   table_data,
  output reg                           params_valid,
  output reg                           params_enable,
  output reg                           params_layered,
  output reg  [5:0]                    params_saturation,
  output reg  [1:0]                    params_count,
  output wire [(NUM_WINDOWS-1)*56-1:0] ell_q_start_0,
  output wire [(NUM_WINDOWS-1)*56-1:0] ell_q_start_1,
  output wire [(NUM_WINDOWS-1)*56-1:0] ell_dq_row_0,
  output wire [(NUM_WINDOWS-1)*56-1:0] ell_dq_row_1,
  output wire [(NUM_WINDOWS-1)*56-1:0] ell_dq_x_0,
  output wire [(NUM_WINDOWS-1)*56-1:0] ell_dq_x_1,
  output wire [(NUM_WINDOWS-1)*56-1:0] ell_step_x,
  output wire [(NUM_WINDOWS-1)*56-1:0] ell_step_y,
  output wire [(NUM_WINDOWS-1)*56-1:0] ell_step_xy,
  output wire [(NUM_WINDOWS-1)*23-1:0] ell_outer,
  output wire [(NUM_WINDOWS-1)*4-1:0]  ell_shift,
  output wire [(NUM_WINDOWS-1)*24-1:0] ell_ramp,
  output wire [(NUM_WINDOWS-1)*52-1:0] ell_box
);

  localparam integer ELLIPSES = NUM_WINDOWS - 1;

  localparam [2:0] S_IDLE    = 3'd0;
  localparam [2:0] S_GLOBAL  = 3'd1;
  localparam [2:0] S_WINDOW  = 3'd2;
  localparam [2:0] S_CURVE   = 3'd3;
  localparam [2:0] S_DRAIN   = 3'd4;
  localparam [2:0] S_ELLIPSE = 3'd5;
  localparam [2:0] S_COMMIT  = 3'd6;
  localparam [2:0] S_DONE    = 3'd7;

  // Window steps, fixed by the read latency and the 25-cycle division
  localparam [5:0] STEP_KNEE_SETUP  = 6'd4;
  localparam [5:0] STEP_KNEE_ISSUE  = 6'd7;
  localparam [5:0] STEP_KNEE_Y      = 6'd10;
  localparam [5:0] STEP_FIRST_SETUP = 6'd28;
  localparam [5:0] STEP_LAST        = 6'd31;

  localparam [6:0]  LAST_ROUND = 7'd86;
  localparam [20:0] Y_ONE      = 21'h100000;

  // ==== Clock gate ====

  // The clock also stops while a table write waits for the lanes, which holds
  // every stage of the build in place without an enable on each register.
  wire builder_clk;
  wire write_stall;
  reg  table_write_valid;

  assign write_stall = table_write_valid & ~table_write_ok;

  dtm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst | start | (busy & ~write_stall)),
    .test_enable (scan_en),
    .gated_clk   (builder_clk)
  );

  // The pending ellipse set has its own gate, clocked only at commit.
  wire commit_clk;
  reg  commit;

  dtm_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (rst | commit),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  // ==== Sequencer state ====

  reg  [2:0] state;
  reg  [5:0] step;
  reg  [1:0] window;
  reg  [1:0] window_count;

  wire [5:0] window_base;

  assign window_base = {window + 2'd1, 4'd0};

  // ==== Metadata reads ====

  reg        read_request;
  reg  [5:0] read_word;
  reg        read_return;
  reg  [63:0] meta_word;

  always @(*) begin
    read_request = 1'b0;
    read_word    = 6'd0;
    case (state)
      S_IDLE : begin
        read_request = start;
        read_word    = 6'd0;
      end
      S_GLOBAL : begin
        read_request = (step == 6'd0);
        read_word    = 6'd1;
      end
      S_WINDOW : begin
        read_request = (step <= 6'd5);
        case (step)
          6'd0    : read_word = window_base;
          6'd1    : read_word = window_base + 6'd2;
          6'd2    : read_word = window_base + 6'd3;
          6'd3    : read_word = window_base + 6'd4;
          6'd4    : read_word = window_base + 6'd5;
          default : read_word = window_base + 6'd6;
        endcase
      end
      S_ELLIPSE : begin
        read_request = (step <= 6'd2);
        read_word    = window_base + 6'd7 + step;
      end
      default : ;
    endcase
  end

  always @(posedge builder_clk) begin
    if (rst) begin
      meta_read   <= 1'b0;
      read_return <= 1'b0;
    end
    else begin
      meta_read   <= read_request;
      read_return <= meta_read;
    end
  end

  always @(posedge builder_clk) begin
    if (read_request) begin
      meta_address <= {bank, read_word};
    end
    if (read_return) begin
      meta_word <= meta_data;
    end
  end

  // ==== Packet and window terms ====

  reg  [15:0]  panel_peak;
  reg  [28:0]  slope;
  reg  [15:0]  content_max;
  reg  [15:0]  knee;
  reg  [4:0]   degree;
  reg  [149:0] anchors;
  reg  [20:0]  knee_y;
  reg  [20:0]  knee_complement;
  reg          staged_enable;
  reg          staged_layered;
  reg  [5:0]   staged_saturation;

  wire [15:0]  maxscl_red;
  wire [15:0]  maxscl_green;
  wire [15:0]  maxscl_blue;
  wire         red_over_green;
  wire         red_over_blue;
  wire         green_over_blue;
  wire [15:0]  maxscl_max;
  wire [15:0]  half_peak;
  wire [15:0]  percentile;
  wire         percentile_below;
  wire [15:0]  window_knee;
  wire [15:0]  span_percentile;
  wire [15:0]  span_half_peak;
  wire [20:0]  linear_value;
  wire [28:0]  divider_quotient;

  assign maxscl_red       = meta_word[15:0];
  assign maxscl_green     = meta_word[31:16];
  assign maxscl_blue      = meta_word[47:32];
  assign red_over_green   = (maxscl_red >= maxscl_green);
  assign red_over_blue    = (maxscl_red >= maxscl_blue);
  assign green_over_blue  = (maxscl_green >= maxscl_blue);
  assign maxscl_max       = (red_over_green & red_over_blue) ? maxscl_red : (green_over_blue ? maxscl_green : maxscl_blue);
  assign half_peak        = {1'b0, panel_peak[15:1]};
  assign percentile       = meta_word[31:16];
  assign percentile_below = (percentile < half_peak);
  assign window_knee      = (content_max <= panel_peak) ? panel_peak : (percentile_below ? percentile : half_peak);

  // The inverse span is used only when the content exceeds the panel, where
  // the knee is the lower of the percentile and half the peak.
  assign span_percentile  = content_max - percentile;
  assign span_half_peak   = content_max - half_peak;

  always @(posedge builder_clk) begin
    if (state == S_GLOBAL) begin
      if (step == 6'd2) begin
        window_count <= (meta_word[17:16] > NUM_WINDOWS) ? NUM_WINDOWS[1:0] : meta_word[17:16];
      end
      if (step == 6'd3) begin
        panel_peak        <= meta_word[15:0];
        staged_enable     <= meta_word[32];
        staged_layered    <= meta_word[33];
        staged_saturation <= meta_word[34] ? meta_word[40:35] : 6'd8;
      end
      slope <= divider_quotient;
    end
    if (state == S_WINDOW) begin
      case (step)
        6'd3    : content_max <= maxscl_max;
        6'd4    : knee <= window_knee;
        6'd5    : degree <= {1'b0, meta_word[35:32]} + 5'd1;
        6'd6    : anchors[59:0] <= meta_word[59:0];
        6'd7    : anchors[119:60] <= meta_word[59:0];
        6'd8    : anchors[149:120] <= meta_word[29:0];
        default : ;
      endcase
      if (step == STEP_KNEE_Y) begin
        knee_y <= linear_value;
      end
      if (step == STEP_KNEE_Y + 6'd1) begin
        knee_complement <= Y_ONE - knee_y;
      end
    end
  end

  // ==== Divider, shared with the ellipse solver ====

  wire        divider_busy;
  reg         curve_divide_start;
  reg  [25:0] curve_divisor;
  reg  [4:0]  curve_iterations;
  wire        solver_divide_start;
  wire [25:0] solver_divisor;
  wire [4:0]  solver_iterations;
  wire        solver_owns_divider;

  assign solver_owns_divider = (state == S_ELLIPSE);

  // The divider registers its operands, so the start is taken from the step.
  always @(*) begin
    curve_divide_start = 1'b0;
    curve_divisor      = {10'd0, meta_word[15:0]};
    curve_iterations   = 5'd29;
    if ((state == S_GLOBAL) && (step == 6'd3)) begin
      curve_divide_start = 1'b1;
    end
    if ((state == S_WINDOW) && (step == 6'd4)) begin
      curve_divide_start = 1'b1;
      curve_divisor      = {10'd0, percentile_below ? span_percentile : span_half_peak};
      curve_iterations   = 5'd25;
    end
  end

  dtm_divider u_divider (
    .clk        (builder_clk),
    .rst        (rst),
    .start      (solver_owns_divider ? solver_divide_start : curve_divide_start),
    .divisor    (solver_owns_divider ? solver_divisor : curve_divisor),
    .iterations (solver_owns_divider ? solver_iterations : curve_iterations),
    .busy       (divider_busy),
    .quotient   (divider_quotient)
  );

  // ==== Issue sequence ====

  // A window issues the knee setup and the knee itself through the wide
  // multiplier, then three last-step markers that set up breakpoints 0 to 2.
  // In the curve, round r sets up breakpoints 3r to 3r+2 and finishes
  // 3r-3 to 3r-1, then runs the Bernstein steps.
  reg  [6:0] round;
  reg  [4:0] term;
  reg  [1:0] lane;
  reg        issue_transition;
  reg        issue_last;
  reg        issue_final;
  reg        issue_knee;
  reg  [8:0] setup_index;

  reg  [6:0] next_round;
  reg  [4:0] next_term;
  reg  [1:0] next_lane;
  wire       next_transition;
  wire       curve_end;
  wire       window_end;

  assign curve_end       = (round == LAST_ROUND) && (lane == 2'd2);
  assign window_end      = (state == S_WINDOW) && (step == STEP_LAST);
  assign next_transition = (next_term == 5'd0);

  always @(*) begin
    next_round = round;
    next_term  = term;
    next_lane  = lane + 2'd1;
    if (lane == 2'd2) begin
      next_lane = 2'd0;
      if (term == degree) begin
        next_term  = 5'd0;
        next_round = round + 7'd1;
      end
      else begin
        next_term = term + 5'd1;
      end
    end
  end

  always @(posedge builder_clk) begin
    if (state == S_CURVE) begin
      round <= next_round;
      term  <= next_term;
      lane  <= next_lane;
    end
    else begin
      round <= 7'd0;
      term  <= 5'd0;
      lane  <= 2'd0;
    end
  end

  always @(posedge builder_clk) begin
    if (rst) begin
      issue_transition <= 1'b0;
      issue_last       <= 1'b0;
      issue_final      <= 1'b0;
      issue_knee       <= 1'b0;
    end
    else if (state == S_CURVE) begin
      issue_transition <= next_transition & ~curve_end;
      issue_last       <= ~next_transition & (next_term == degree);
      issue_final      <= next_transition & ~curve_end & (next_round != 7'd0) & ~((next_round == LAST_ROUND) && (next_lane == 2'd2));
      issue_knee       <= 1'b0;
    end
    else begin
      issue_transition <= (state == S_WINDOW) && ((step == STEP_KNEE_ISSUE) || (step == STEP_LAST));
      issue_last       <= (state == S_WINDOW) && ((step == STEP_KNEE_SETUP) || ((step >= STEP_FIRST_SETUP) && (step < STEP_LAST)));
      issue_final      <= 1'b0;
      issue_knee       <= (state == S_WINDOW) && (step == STEP_KNEE_SETUP);
    end
  end

  always @(posedge builder_clk) begin
    if ((state == S_WINDOW) && (step == 6'd0)) begin
      setup_index <= 9'd0;
    end
    else if (issue_last & ~issue_knee) begin
      setup_index <= setup_index + 9'd1;
    end
  end

  // ==== Bezier coefficients, C(n, k) times anchor k ====

  // The product leads the issue by one cycle, so coefficient k is loaded in
  // the last lane of step k - 2.
  reg  [4:0]  coefficient_term;
  reg  [13:0] coefficient_binomial;
  reg  [10:0] coefficient_anchor;
  reg  [9:0]  anchor;
  wire [13:0] binomial;
  wire [24:0] coefficient_product;
  wire        coefficient_load;
  wire        coefficient_last;

  assign coefficient_load = window_end | ((state == S_CURVE) && (lane == 2'd2));
  assign coefficient_last = (coefficient_term == degree);

  dtm_binomial_rom u_binomial (
    .degree (degree),
    .index  (coefficient_term),
    .value  (binomial)
  );

  always @(*) begin
    case (coefficient_term)
      5'd1    : anchor = anchors[9:0];
      5'd2    : anchor = anchors[19:10];
      5'd3    : anchor = anchors[29:20];
      5'd4    : anchor = anchors[39:30];
      5'd5    : anchor = anchors[49:40];
      5'd6    : anchor = anchors[59:50];
      5'd7    : anchor = anchors[69:60];
      5'd8    : anchor = anchors[79:70];
      5'd9    : anchor = anchors[89:80];
      5'd10   : anchor = anchors[99:90];
      5'd11   : anchor = anchors[109:100];
      5'd12   : anchor = anchors[119:110];
      5'd13   : anchor = anchors[129:120];
      5'd14   : anchor = anchors[139:130];
      default : anchor = anchors[149:140];
    endcase
  end

  always @(posedge builder_clk) begin
    if (state == S_WINDOW) begin
      coefficient_term <= 5'd1;
    end
    if (coefficient_load) begin
      coefficient_binomial <= binomial;
      coefficient_anchor   <= coefficient_last ? 11'd1024 : {1'b0, anchor};
      coefficient_term     <= coefficient_last ? 5'd0 : coefficient_term + 5'd1;
    end
  end

  dtm_pipe_multiplier #(
    .A_WIDTH (14),
    .B_WIDTH (11)
  ) u_coefficient (
    .clk     (builder_clk),
    .a       (coefficient_binomial),
    .b       (coefficient_anchor),
    .addend  (25'd0),
    .product (coefficient_product)
  );

  // ==== Bernstein datapath ====

  wire        value_valid;
  wire [20:0] value;

  dtm_bernstein_pipe u_bernstein (
    .clk              (builder_clk),
    .rst              (rst),
    .issue_transition (issue_transition),
    .issue_last       (issue_last),
    .issue_final      (issue_final),
    .issue_knee       (issue_knee),
    .setup_index      (setup_index),
    .knee             (knee),
    .content_max      (content_max),
    .slope            (slope),
    .inverse_span     (divider_quotient[24:0]),
    .coefficient      (coefficient_product[23:0]),
    .knee_y           (knee_y),
    .knee_complement  (knee_complement),
    .linear_value     (linear_value),
    .value_valid      (value_valid),
    .value            (value)
  );

  // ==== Table entries from consecutive curve values ====

  // The slope is max(v - p, 0) rounded over four. Keeping p - 2 turns the
  // rounding into the subtract, and a delta of -1 or -2 still gives zero.
  reg  [8:0]             value_count;
  reg  [20:0]            previous_value;
  reg  [21:0]            previous_rounding;
  reg  [NUM_WINDOWS-1:0] window_select;

  wire [21:0] value_delta;
  wire [19:0] entry_base;
  wire [13:0] entry_slope;

  assign value_delta = {1'b0, value} - previous_rounding;
  assign entry_base  = previous_value[20] ? 20'hFFFFF : previous_value[19:0];
  assign entry_slope = value_delta[21] ? 14'd0 : ((|value_delta[20:16]) ? 14'h3FFF : value_delta[15:2]);

  always @(posedge builder_clk) begin
    if (state == S_WINDOW) begin
      value_count <= 9'd0;
    end
    else if (value_valid) begin
      value_count       <= value_count + 9'd1;
      previous_value    <= value;
      previous_rounding <= {1'b0, value} - 22'd2;
    end
    if (value_valid) begin
      table_address <= value_count[7:0] - 8'd1;
      table_data    <= {entry_slope, entry_base};
    end
  end

  always @(posedge builder_clk) begin
    if (rst) begin
      table_write_valid <= 1'b0;
    end
    else begin
      table_write_valid <= value_valid & (value_count != 9'd0);
    end
  end

  genvar w;

  generate
    for (w = 0; w < NUM_WINDOWS; w = w + 1) begin : write_enable
      always @(posedge builder_clk) begin
        window_select[w] <= (window == w);
      end

      assign table_write[w] = table_write_valid & table_write_ok & window_select[w];
    end
  endgenerate

  // ==== Ellipse solver ====

  wire solver_done;

  dtm_ellipse_solver #(
    .ELLIPSES (ELLIPSES)
  ) u_solver (
    .clk               (builder_clk),
    .commit_clk        (commit_clk),
    .rst               (rst),
    .word              (meta_word),
    .load_center       ((state == S_ELLIPSE) && (step == 6'd3)),
    .load_axes         ((state == S_ELLIPSE) && (step == 6'd4)),
    .load_box          ((state == S_ELLIPSE) && (step == 6'd5)),
    .slot              (window - 2'd1),
    .start             ((state == S_ELLIPSE) && (step == 6'd5)),
    .done              (solver_done),
    .divide_start      (solver_divide_start),
    .divide_divisor    (solver_divisor),
    .divide_iterations (solver_iterations),
    .divide_busy       (divider_busy),
    .divide_quotient   (divider_quotient),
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

  // ==== Sequencer ====

  wire last_window;

  assign last_window = ((window + 2'd1) == window_count);

  always @(posedge builder_clk) begin
    if (rst) begin
      state  <= S_IDLE;
      step   <= 6'd0;
      window <= 2'd0;
      busy   <= 1'b0;
      done   <= 1'b0;
      commit <= 1'b0;
    end
    else begin
      commit <= 1'b0;
      if (step != 6'd63) begin
        step <= step + 6'd1;
      end
      case (state)
        S_IDLE : begin
          step <= 6'd0;
          if (start) begin
            state <= S_GLOBAL;
            busy  <= 1'b1;
          end
        end
        S_GLOBAL : begin
          if ((step >= 6'd4) && !divider_busy) begin
            state  <= S_WINDOW;
            step   <= 6'd0;
            window <= 2'd0;
          end
        end
        S_WINDOW : begin
          if (window_end) begin
            state <= S_CURVE;
          end
        end
        S_CURVE : begin
          step <= 6'd0;
          if (curve_end) begin
            state <= S_DRAIN;
          end
        end
        S_DRAIN : begin
          if (step == 6'd2) begin
            step <= 6'd0;
            if (!last_window) begin
              state  <= S_WINDOW;
              window <= window + 2'd1;
            end
            else if (window_count != 2'd1) begin
              state  <= S_ELLIPSE;
              window <= 2'd1;
            end
            else begin
              state  <= S_COMMIT;
            end
          end
        end
        S_ELLIPSE : begin
          if (solver_done) begin
            step <= 6'd0;
            if (!last_window) begin
              window <= window + 2'd1;
            end
            else begin
              state  <= S_COMMIT;
            end
          end
        end
        S_COMMIT : begin
          // The new set waits for an empty pipe, because a start-of-frame
          // beat held behind a stalled output copies the set when it passes.
          if (commit) begin
            state <= S_DONE;
            done  <= 1'b1;
          end
          else begin
            commit <= commit_ok;
          end
        end
        default : begin
          state <= S_IDLE;
          busy  <= 1'b0;
          done  <= 1'b0;
        end
      endcase
    end
  end

  // ==== Parameter set, loaded with the ellipses at commit ====

  always @(posedge builder_clk) begin
    if (rst) begin
      params_valid      <= 1'b0;
      params_enable     <= 1'b0;
      params_layered    <= 1'b0;
      params_saturation <= 6'd0;
      params_count      <= 2'd0;
    end
    else if (commit) begin
      params_valid      <= 1'b1;
      params_enable     <= staged_enable;
      params_layered    <= staged_layered;
      params_saturation <= staged_saturation;
      params_count      <= window_count;
    end
  end

endmodule

// ----------------------------------------------------------------------------
// dtm_bernstein_pipe.v
// Interleaved Bernstein step datapath for three breakpoints
// ----------------------------------------------------------------------------

// Three breakpoints take turns, one issue a cycle. Each issue is either a
// Bernstein step of one breakpoint or a transition, in which the same slot
// finishes its old breakpoint (value from the middle multiplier) and sets up
// its new one (t from the wide multiplier). A slot's operands come back to the
// issue registers three cycles later, after two multiplier stages and the step
// add, so the multipliers see registers with no select in front of them. A
// breakpoint on the linear or saturated part of the curve runs with t = 0 and
// s = 1, which keeps its total unchanged through the steps.
module dtm_bernstein_pipe (
  input  wire        clk,
  input  wire        rst,
  input  wire        issue_transition,
  input  wire        issue_last,
  input  wire        issue_final,
  input  wire        issue_knee,
  input  wire [8:0]  setup_index,
  input  wire [15:0] knee,
  input  wire [15:0] content_max,
  input  wire [28:0] slope,
  input  wire [24:0] inverse_span,
  input  wire [23:0] coefficient,
  input  wire [20:0] knee_y,
  input  wire [20:0] knee_complement,
  output wire [20:0] linear_value,
  output reg         value_valid,
  output reg  [20:0] value
);

  localparam [16:0] ONE        = 17'h10000;
  localparam [20:0] Y_ONE      = 21'h100000;
  localparam [46:0] WIDE_HALF  = 47'd32768;
  localparam [40:0] STEP_HALF  = 41'd512;
  localparam [40:0] FINAL_HALF = 41'd32768;
  localparam [33:0] POWER_HALF = 34'd32768;

  // ==== Issue registers, the operands of one slot ====

  // In a step: total * s, c_k * power and power * t.
  // In a transition: scale * offset for the new breakpoint, and
  // (1 - knee_y) * bezier, or the linear value * 1, for the old one.
  reg  [29:0] wide_a;
  reg  [16:0] wide_b;
  reg  [23:0] middle_a;
  reg  [16:0] power;
  reg  [16:0] t_value;
  reg         linear;
  reg         full;
  reg         new_linear;
  reg         new_saturated;

  // ==== Multipliers, two stages each ====

  wire [46:0] wide_product;
  wire [40:0] middle_product;
  wire [33:0] power_product;

  dtm_pipe_multiplier #(
    .A_WIDTH (30),
    .B_WIDTH (17)
  ) u_wide (
    .clk     (clk),
    .a       (wide_a),
    .b       (wide_b),
    .addend  (WIDE_HALF),
    .product (wide_product)
  );

  dtm_pipe_multiplier #(
    .A_WIDTH (24),
    .B_WIDTH (17)
  ) u_middle (
    .clk     (clk),
    .a       (middle_a),
    .b       (power),
    .addend  (issue_transition ? FINAL_HALF : STEP_HALF),
    .product (middle_product)
  );

  dtm_pipe_multiplier #(
    .A_WIDTH (17),
    .B_WIDTH (17)
  ) u_power (
    .clk     (clk),
    .a       (power),
    .b       (t_value),
    .addend  (POWER_HALF),
    .product (power_product)
  );

  // ==== Slot state beside the multipliers ====

  reg  [16:0] t_stage1;
  reg  [16:0] s_stage1;
  reg         linear_stage1;
  reg         full_stage1;
  reg         new_linear_stage1;
  reg         new_saturated_stage1;
  reg         transition_stage1;
  reg         last_stage1;
  reg         final_stage1;
  reg  [16:0] t_stage2;
  reg  [16:0] s_stage2;
  reg         linear_stage2;
  reg         full_stage2;
  reg         new_linear_stage2;
  reg         new_saturated_stage2;
  reg         transition_stage2;
  reg         last_stage2;
  reg         final_stage2;

  always @(posedge clk) begin
    t_stage1             <= t_value;
    s_stage1             <= wide_b;
    linear_stage1        <= linear;
    full_stage1          <= full;
    new_linear_stage1    <= new_linear;
    new_saturated_stage1 <= new_saturated;
    transition_stage1    <= issue_transition;
    last_stage1          <= issue_last;
    t_stage2             <= t_stage1;
    s_stage2             <= s_stage1;
    linear_stage2        <= linear_stage1;
    full_stage2          <= full_stage1;
    new_linear_stage2    <= new_linear_stage1;
    new_saturated_stage2 <= new_saturated_stage1;
    transition_stage2    <= transition_stage1;
    last_stage2          <= last_stage1;
  end

  always @(posedge clk) begin
    if (rst) begin
      final_stage1 <= 1'b0;
      final_stage2 <= 1'b0;
    end
    else begin
      final_stage1 <= issue_final;
      final_stage2 <= final_stage1;
    end
  end

  // ==== Setup operands of the next breakpoint, beside stages 1 and 2 ====

  // A last step hands its slot to the next breakpoint, so the breakpoint
  // index is taken with the last step and its operands are ready at the add.
  wire [19:0] mantissa_shifted;
  reg  [16:0] breakpoint;
  reg         knee_stage1;
  reg  [16:0] setup_input;
  reg  [16:0] setup_difference;
  reg         setup_linear;
  reg         setup_saturated;

  assign mantissa_shifted = {15'd0, 1'b1, setup_index[3:0]} << setup_index[7:4];

  always @(posedge clk) begin
    breakpoint  <= setup_index[8] ? ONE : {1'b0, mantissa_shifted[19:4]};
    knee_stage1 <= issue_knee;
  end

  always @(posedge clk) begin
    setup_input      <= knee_stage1 ? {1'b0, knee} : breakpoint;
    setup_difference <= breakpoint - {1'b0, knee};
    setup_linear     <= knee_stage1 | (breakpoint <= {1'b0, knee});
    setup_saturated  <= (breakpoint >= {1'b0, content_max});
  end

  // ==== Step add and clips ====

  wire [30:0] wide_rounded;
  wire [29:0] middle_rounded;
  wire [29:0] step_total;
  wire [16:0] step_power;
  wire [16:0] step_low_sum;
  wire        step_full;
  wire [16:0] setup_t;
  wire [16:0] setup_s;
  wire [20:0] final_product;
  wire [20:0] final_sum;
  wire        final_over;
  reg  [20:0] final_value;

  assign wide_rounded   = wide_product[46:16];
  assign middle_rounded = middle_product[39:10];
  assign step_total     = wide_rounded[29:0] + middle_rounded;
  assign step_power     = power_product[32:16];
  assign setup_t        = (|wide_rounded[30:16]) ? ONE : wide_rounded[16:0];
  assign setup_s        = ONE - setup_t;
  assign linear_value   = (|wide_rounded[30:20]) ? Y_ONE : wide_rounded[20:0];
  assign final_product  = middle_product[36:16];
  assign final_sum      = knee_y + final_product;
  assign final_over     = (final_product > knee_complement);

  // Both addends are non-negative, so the total reaches one exactly when
  // either upper part is non-zero or the lower halves carry out.
  assign step_low_sum = {1'b0, wide_rounded[15:0]} + {1'b0, middle_rounded[15:0]};
  assign step_full    = (|wide_rounded[29:16]) | (|middle_rounded[29:16]) | step_low_sum[16];

  // A bezier of one or more gives knee_y + (1 - knee_y), which is one.
  always @(*) begin
    if (linear_stage2) begin
      final_value = final_product;
    end
    else if (full_stage2 | final_over) begin
      final_value = Y_ONE;
    end
    else begin
      final_value = final_sum;
    end
  end

  // ==== Operands written back for the next issue of this slot ====

  always @(posedge clk) begin
    if (transition_stage2) begin
      middle_a <= coefficient;
      full     <= 1'b0;
      if (new_linear_stage2) begin
        wide_a  <= {9'd0, linear_value};
        wide_b  <= ONE;
        power   <= 17'd0;
        t_value <= 17'd0;
        linear  <= 1'b1;
      end
      else if (new_saturated_stage2) begin
        wide_a  <= {13'd0, ONE};
        wide_b  <= ONE;
        power   <= 17'd0;
        t_value <= 17'd0;
        linear  <= 1'b0;
      end
      else begin
        wide_a  <= 30'd0;
        wide_b  <= setup_s;
        power   <= setup_t;
        t_value <= setup_t;
        linear  <= 1'b0;
      end
    end
    else if (last_stage2) begin
      wide_a        <= setup_linear ? {1'b0, slope} : {5'd0, inverse_span};
      wide_b        <= setup_linear ? setup_input : setup_difference;
      new_linear    <= setup_linear;
      new_saturated <= ~setup_linear & setup_saturated;
      middle_a      <= linear_stage2 ? {3'd0, step_total[20:0]} : {3'd0, knee_complement};
      power         <= linear_stage2 ? ONE : step_total[16:0];
      full          <= ~linear_stage2 & step_full;
      t_value       <= t_stage2;
      linear        <= linear_stage2;
    end
    else begin
      wide_a   <= step_total;
      wide_b   <= s_stage2;
      middle_a <= coefficient;
      power    <= step_power;
      t_value  <= t_stage2;
      linear   <= linear_stage2;
    end
  end

  // ==== Curve value of a finished breakpoint ====

  always @(posedge clk) begin
    if (rst) begin
      value_valid <= 1'b0;
    end
    else begin
      value_valid <= final_stage2;
    end
  end

  always @(posedge clk) begin
    value <= final_value;
  end

endmodule

// ----------------------------------------------------------------------------
// dtm_ellipse_solver.v
// Quadratic form, forward differences and ramp of ellipses
// ----------------------------------------------------------------------------

// A radix-4 Booth multiply-accumulate unit runs a fixed program of passes per
// ellipse. Each pass loads a multiplicand and a multiplier, then adds one Booth
// digit a cycle into a carry-save accumulator while the multiplicand moves left
// by two bits. A pass with a result resolves the accumulator in two more
// cycles, low half first, and stores it in the load cycle of the pass after
// it, so no pass reads the register that the pass before it writes. All sums
// are taken modulo 2^56, which holds every result of the program exactly.
module dtm_ellipse_solver #(
  parameter ELLIPSES = 2
) (
  input  wire                   clk,
  input  wire                   commit_clk,
  input  wire                   rst,
  input  wire [63:0]            word,
  input  wire                   load_center,
  input  wire                   load_axes,
  input  wire                   load_box,
  input  wire [1:0]             slot,
  input  wire                   start,
  output reg                    done,
  output reg                    divide_start,
  output reg  [25:0]            divide_divisor,
  output wire [4:0]             divide_iterations,
  input  wire                   divide_busy,
  input  wire [28:0]            divide_quotient,
  output wire [ELLIPSES*56-1:0] ell_q_start_0,
  output wire [ELLIPSES*56-1:0] ell_q_start_1,
  output wire [ELLIPSES*56-1:0] ell_dq_row_0,
  output wire [ELLIPSES*56-1:0] ell_dq_row_1,
  output wire [ELLIPSES*56-1:0] ell_dq_x_0,
  output wire [ELLIPSES*56-1:0] ell_dq_x_1,
  output wire [ELLIPSES*56-1:0] ell_step_x,
  output wire [ELLIPSES*56-1:0] ell_step_y,
  output wire [ELLIPSES*56-1:0] ell_step_xy,
  output wire [ELLIPSES*23-1:0] ell_outer,
  output wire [ELLIPSES*4-1:0]  ell_shift,
  output wire [ELLIPSES*24-1:0] ell_ramp,
  output wire [ELLIPSES*52-1:0] ell_box
);

  // ==== Program fields ====

  localparam [1:0] KIND_MULTIPLY     = 2'd0;
  localparam [1:0] KIND_MINOR_DIVIDE = 2'd1;
  localparam [1:0] KIND_RAMP_DIVIDE  = 2'd2;
  localparam [1:0] KIND_FINISH       = 2'd3;

  localparam [1:0] INIT_KEEP  = 2'd0;
  localparam [1:0] INIT_ZERO  = 2'd1;
  localparam [1:0] INIT_ROUND = 2'd2;

  localparam [3:0] X_MAJOR    = 4'd0;
  localparam [3:0] X_MINOR    = 4'd1;
  localparam [3:0] X_EXTERNAL = 4'd2;
  localparam [3:0] X_COS      = 4'd3;
  localparam [3:0] X_SIN      = 4'd4;
  localparam [3:0] X_TEMP1    = 4'd5;
  localparam [3:0] X_TEMP2    = 4'd6;
  localparam [3:0] X_TEMP3X2  = 4'd7;
  localparam [3:0] X_TEMP4    = 4'd8;
  localparam [3:0] X_FORM_A   = 4'd9;
  localparam [3:0] X_FORM_B   = 4'd10;
  localparam [3:0] X_FORM_C   = 4'd11;

  localparam [3:0] Y_MAJOR       = 4'd0;
  localparam [3:0] Y_MINOR       = 4'd1;
  localparam [3:0] Y_EXTERNAL    = 4'd2;
  localparam [3:0] Y_COS         = 4'd3;
  localparam [3:0] Y_SIN         = 4'd4;
  localparam [3:0] Y_INV_MAJOR   = 4'd5;
  localparam [3:0] Y_INV_MINOR   = 4'd6;
  localparam [3:0] Y_DX0         = 4'd7;
  localparam [3:0] Y_DX1         = 4'd8;
  localparam [3:0] Y_DX1X4       = 4'd9;
  localparam [3:0] Y_DX2X4       = 4'd10;
  localparam [3:0] Y_DY0         = 4'd11;
  localparam [3:0] Y_DY0X2       = 4'd12;
  localparam [3:0] Y_DY0X2_PLUS1 = 4'd13;

  localparam [3:0] D_NONE         = 4'd0;
  localparam [3:0] D_DIVIDE_MAJOR = 4'd1;
  localparam [3:0] D_TEMP1        = 4'd2;
  localparam [3:0] D_TEMP2        = 4'd3;
  localparam [3:0] D_TEMP3        = 4'd4;
  localparam [3:0] D_TEMP4        = 4'd5;
  localparam [3:0] D_OUTER        = 4'd6;
  localparam [3:0] D_FORM_A       = 4'd7;
  localparam [3:0] D_FORM_B       = 4'd8;
  localparam [3:0] D_FORM_C       = 4'd9;
  localparam [3:0] D_DQ_X_0       = 4'd10;
  localparam [3:0] D_DQ_X_1       = 4'd11;
  localparam [3:0] D_DQ_ROW_0     = 4'd12;
  localparam [3:0] D_DQ_ROW_1     = 4'd13;
  localparam [3:0] D_Q_START_0    = 4'd14;
  localparam [3:0] D_Q_START_1    = 4'd15;

  // ==== Program ====

  // Word fields: kind, accumulator start, multiplicand, multiplier, result
  // register and negation of the product.
  function [16:0] program_word;
    input [5:0] index;
    begin
      case (index)
        6'd0    : program_word = {KIND_MULTIPLY,     INIT_ZERO,  X_MAJOR,    Y_MAJOR,       D_DIVIDE_MAJOR, 1'b0};
        6'd1    : program_word = {KIND_MULTIPLY,     INIT_ZERO,  X_EXTERNAL, Y_EXTERNAL,    D_TEMP4,        1'b0};
        6'd2    : program_word = {KIND_MULTIPLY,     INIT_ZERO,  X_MINOR,    Y_MINOR,       D_TEMP3,        1'b0};
        6'd3    : program_word = {KIND_MULTIPLY,     INIT_ZERO,  X_COS,      Y_COS,         D_TEMP1,        1'b0};
        6'd4    : program_word = {KIND_MULTIPLY,     INIT_ZERO,  X_SIN,      Y_SIN,         D_TEMP2,        1'b0};
        6'd5    : program_word = {KIND_MINOR_DIVIDE, INIT_KEEP,  X_MAJOR,    Y_MAJOR,       D_NONE,         1'b0};
        6'd6    : program_word = {KIND_MULTIPLY,     INIT_ZERO,  X_COS,      Y_SIN,         D_TEMP3,        1'b0};
        6'd7    : program_word = {KIND_MULTIPLY,     INIT_ZERO,  X_TEMP4,    Y_INV_MAJOR,   D_OUTER,        1'b0};
        6'd8    : program_word = {KIND_RAMP_DIVIDE,  INIT_KEEP,  X_MAJOR,    Y_MAJOR,       D_NONE,         1'b0};
        6'd9    : program_word = {KIND_MULTIPLY,     INIT_ROUND, X_TEMP1,    Y_INV_MAJOR,   D_NONE,         1'b0};
        6'd10   : program_word = {KIND_MULTIPLY,     INIT_KEEP,  X_TEMP2,    Y_INV_MINOR,   D_FORM_A,       1'b0};
        6'd11   : program_word = {KIND_MULTIPLY,     INIT_ROUND, X_TEMP2,    Y_INV_MAJOR,   D_NONE,         1'b0};
        6'd12   : program_word = {KIND_MULTIPLY,     INIT_KEEP,  X_TEMP1,    Y_INV_MINOR,   D_FORM_C,       1'b0};
        6'd13   : program_word = {KIND_MULTIPLY,     INIT_ROUND, X_TEMP3X2,  Y_INV_MAJOR,   D_NONE,         1'b0};
        6'd14   : program_word = {KIND_MULTIPLY,     INIT_KEEP,  X_TEMP3X2,  Y_INV_MINOR,   D_FORM_B,       1'b1};
        6'd15   : program_word = {KIND_MULTIPLY,     INIT_ZERO,  X_FORM_A,   Y_DX1X4,       D_NONE,         1'b0};
        6'd16   : program_word = {KIND_MULTIPLY,     INIT_KEEP,  X_FORM_B,   Y_DY0X2,       D_DQ_X_0,       1'b0};
        6'd17   : program_word = {KIND_MULTIPLY,     INIT_ZERO,  X_FORM_A,   Y_DX2X4,       D_NONE,         1'b0};
        6'd18   : program_word = {KIND_MULTIPLY,     INIT_KEEP,  X_FORM_B,   Y_DY0X2,       D_DQ_X_1,       1'b0};
        6'd19   : program_word = {KIND_MULTIPLY,     INIT_ZERO,  X_FORM_B,   Y_DX0,         D_NONE,         1'b0};
        6'd20   : program_word = {KIND_MULTIPLY,     INIT_KEEP,  X_FORM_C,   Y_DY0X2_PLUS1, D_DQ_ROW_0,     1'b0};
        6'd21   : program_word = {KIND_MULTIPLY,     INIT_ZERO,  X_FORM_B,   Y_DX1,         D_NONE,         1'b0};
        6'd22   : program_word = {KIND_MULTIPLY,     INIT_KEEP,  X_FORM_C,   Y_DY0X2_PLUS1, D_DQ_ROW_1,     1'b0};
        6'd23   : program_word = {KIND_MULTIPLY,     INIT_ZERO,  X_FORM_A,   Y_DX0,         D_NONE,         1'b0};
        6'd24   : program_word = {KIND_MULTIPLY,     INIT_KEEP,  X_FORM_B,   Y_DY0,         D_TEMP1,        1'b0};
        6'd25   : program_word = {KIND_MULTIPLY,     INIT_ZERO,  X_FORM_C,   Y_DY0,         D_TEMP2,        1'b0};
        6'd26   : program_word = {KIND_MULTIPLY,     INIT_ZERO,  X_TEMP1,    Y_DX0,         D_NONE,         1'b0};
        6'd27   : program_word = {KIND_MULTIPLY,     INIT_KEEP,  X_TEMP2,    Y_DY0,         D_Q_START_0,    1'b0};
        6'd28   : program_word = {KIND_MULTIPLY,     INIT_ZERO,  X_FORM_A,   Y_DX1,         D_NONE,         1'b0};
        6'd29   : program_word = {KIND_MULTIPLY,     INIT_KEEP,  X_FORM_B,   Y_DY0,         D_TEMP1,        1'b0};
        6'd30   : program_word = {KIND_MULTIPLY,     INIT_ZERO,  X_TEMP2,    Y_DY0,         D_NONE,         1'b0};
        6'd31   : program_word = {KIND_MULTIPLY,     INIT_KEEP,  X_TEMP1,    Y_DX1,         D_Q_START_1,    1'b0};
        default : program_word = {KIND_FINISH,       INIT_KEEP,  X_MAJOR,    Y_MAJOR,       D_NONE,         1'b0};
      endcase
    end
  endfunction

  // Multiplier steps of each y operand, two bits a step. The count is kept
  // in a register beside the code word, loaded from the same program word,
  // which is the register that synthesis builds at the program ROM's output
  // anyway; written so, the RTL and the netlist hold the same registers.
  function [3:0] iterations_of;
    input [3:0] y;
    begin
      case (y)
        Y_MAJOR     : iterations_of = 4'd7;
        Y_MINOR     : iterations_of = 4'd7;
        Y_EXTERNAL  : iterations_of = 4'd7;
        Y_INV_MAJOR : iterations_of = 4'd13;
        Y_INV_MINOR : iterations_of = 4'd13;
        Y_DX0       : iterations_of = 4'd7;
        Y_DX1       : iterations_of = 4'd7;
        Y_DY0       : iterations_of = 4'd7;
        default     : iterations_of = 4'd8;
      endcase
    end
  endfunction

  reg  [5:0]  pass;
  reg  [16:0] code;

  wire [1:0]  code_kind;
  wire [1:0]  code_init;
  wire [3:0]  code_x;
  wire [3:0]  code_y;
  wire [3:0]  code_store;
  wire        code_negate;

  assign code_kind   = code[16:15];
  assign code_init   = code[14:13];
  assign code_x      = code[12:9];
  assign code_y      = code[8:5];
  assign code_store  = code[4:1];
  assign code_negate = code[0];

  // ==== Window geometry ====

  // Offsets of lane 0 and lane 1 from the centre, and of the pixel after
  // lane 1, at the first pixel of the frame
  reg  [13:0] dx0;
  reg  [13:0] dx1;
  reg  [13:0] dx2;
  reg  [13:0] dy0;
  reg  [15:0] cosine;
  reg  [15:0] sine;
  reg  [12:0] axis_major;
  reg  [12:0] axis_minor;
  reg  [12:0] axis_external;

  always @(posedge clk) begin
    if (load_center) begin
      dx0    <= 14'd0 - {1'b0, word[12:0]};
      dx1    <= 14'd1 - {1'b0, word[12:0]};
      dx2    <= 14'd2 - {1'b0, word[12:0]};
      dy0    <= 14'd0 - {1'b0, word[28:16]};
      cosine <= word[47:32];
      sine   <= word[63:48];
    end
    if (load_axes) begin
      axis_major    <= word[12:0];
      axis_minor    <= word[28:16];
      axis_external <= word[44:32];
    end
  end

  // ==== Form coefficients of the ellipse in work ====

  wire [ELLIPSES*26-1:0] form_a_all;
  wire [ELLIPSES*27-1:0] form_b_all;
  wire [ELLIPSES*26-1:0] form_c_all;
  wire [25:0]            form_a;
  wire [26:0]            form_b;
  wire [25:0]            form_c;

  assign form_a = form_a_all[slot*26 +: 26];
  assign form_b = form_b_all[slot*27 +: 27];
  assign form_c = form_c_all[slot*26 +: 26];

  // ==== Multiply-accumulate registers ====

  localparam [1:0] PHASE_LOAD    = 2'd0;
  localparam [1:0] PHASE_RUN     = 2'd1;
  localparam [1:0] PHASE_LOW     = 2'd2;
  localparam [1:0] PHASE_HIGH    = 2'd3;

  reg  [55:0] sum;
  reg  [55:0] carry;
  reg  [55:0] multiplicand;
  reg  [25:0] multiplier;
  reg         multiplier_low;
  reg  [3:0]  iterations_left;
  reg         negate;
  reg  [3:0]  store_held;
  reg  [3:0]  store_pending;
  reg  [1:0]  phase;
  reg         active;
  reg         resolve_carry;

  reg  [24:0] inverse_major;
  reg  [24:0] inverse_minor;
  reg  [41:0] temp1;
  reg  [41:0] temp2;
  reg  [29:0] temp3;
  reg  [25:0] temp4;

  // ==== Operand sources ====

  reg  [55:0] x_source;
  reg  [25:0] y_source;
  reg  [3:0]  y_iterations;

  always @(*) begin
    case (code_x)
      X_MAJOR    : x_source = {43'd0, axis_major};
      X_MINOR    : x_source = {43'd0, axis_minor};
      X_EXTERNAL : x_source = {43'd0, axis_external};
      X_COS      : x_source = {{40{cosine[15]}}, cosine};
      X_SIN      : x_source = {{40{sine[15]}}, sine};
      X_TEMP1    : x_source = {{14{temp1[41]}}, temp1};
      X_TEMP2    : x_source = {{14{temp2[41]}}, temp2};
      X_TEMP3X2  : x_source = {{25{temp3[29]}}, temp3, 1'b0};
      X_TEMP4    : x_source = {30'd0, temp4};
      X_FORM_A   : x_source = {30'd0, form_a};
      X_FORM_B   : x_source = {{29{form_b[26]}}, form_b};
      default    : x_source = {30'd0, form_c};
    endcase
  end

  always @(*) begin
    case (code_y)
      Y_MAJOR       : y_source = {13'd0, axis_major};
      Y_MINOR       : y_source = {13'd0, axis_minor};
      Y_EXTERNAL    : y_source = {13'd0, axis_external};
      Y_COS         : y_source = {{10{cosine[15]}}, cosine};
      Y_SIN         : y_source = {{10{sine[15]}}, sine};
      Y_INV_MAJOR   : y_source = {1'b0, inverse_major};
      Y_INV_MINOR   : y_source = {1'b0, inverse_minor};
      Y_DX0         : y_source = {{12{dx0[13]}}, dx0};
      Y_DX1         : y_source = {{12{dx1[13]}}, dx1};
      Y_DX1X4       : y_source = {{10{dx1[13]}}, dx1, 2'b00};
      Y_DX2X4       : y_source = {{10{dx2[13]}}, dx2, 2'b00};
      Y_DY0         : y_source = {{12{dy0[13]}}, dy0};
      Y_DY0X2       : y_source = {{11{dy0[13]}}, dy0, 1'b0};
      default       : y_source = {{11{dy0[13]}}, dy0, 1'b1};
    endcase
  end

  // ==== Booth digit and carry-save add ====

  wire        digit_one;
  wire        digit_two;
  wire        digit_negative;
  wire        subtract;
  wire [55:0] selected;
  wire [55:0] booth_term;
  wire [55:0] next_sum;
  wire [55:0] next_majority;

  assign digit_one      = multiplier[0] ^ multiplier_low;
  assign digit_two      = (multiplier[1] & ~multiplier[0] & ~multiplier_low) | (~multiplier[1] & multiplier[0] & multiplier_low);
  assign digit_negative = multiplier[1] & ~(multiplier[0] & multiplier_low);
  assign subtract       = digit_negative ^ negate;
  assign selected       = digit_two ? {multiplicand[54:0], 1'b0} : (digit_one ? multiplicand : 56'd0);
  assign booth_term     = subtract ? ~selected : selected;
  assign next_sum       = sum ^ carry ^ booth_term;
  assign next_majority  = (sum & carry) | (sum & booth_term) | (carry & booth_term);

  // ==== Ramp scale from the outer level ====

  wire [23:0] width_difference;
  wire [22:0] width;
  reg  [3:0]  ramp_shift;
  wire [22:0] width_shifted;

  assign width_difference = {1'b0, sum[38:16]} - 24'd65536;
  assign width            = (width_difference[23] | ~|width_difference) ? 23'd1 : width_difference[22:0];
  assign width_shifted    = temp4[22:0] >> ramp_shift;

  integer bit_index;

  always @(*) begin
    ramp_shift = 4'd0;
    for (bit_index = 12; bit_index < 23; bit_index = bit_index + 1) begin
      if (temp4[bit_index]) begin
        ramp_shift = bit_index[3:0] - 4'd11;
      end
    end
  end

  // ==== Sequencer ====

  wire load_cycle;
  wire multiply_load;
  wire sync_ready;
  wire sync_action;
  wire last_iteration;
  wire advance;

  assign load_cycle     = active & (phase == PHASE_LOAD);
  assign multiply_load  = load_cycle & (code_kind == KIND_MULTIPLY);
  assign sync_ready     = (store_pending == D_NONE) & ~divide_busy;
  assign sync_action    = load_cycle & (code_kind != KIND_MULTIPLY) & sync_ready;
  assign last_iteration = (phase == PHASE_RUN) & (iterations_left == 4'd1);
  assign advance        = (last_iteration & (store_held == D_NONE)) | (phase == PHASE_HIGH) | (sync_action & (code_kind != KIND_FINISH));

  always @(posedge clk) begin
    if (rst) begin
      active        <= 1'b0;
      phase         <= PHASE_LOAD;
      done          <= 1'b0;
      store_pending <= D_NONE;
      divide_start  <= 1'b0;
      pass          <= 6'd0;
    end
    else begin
      done         <= 1'b0;
      divide_start <= 1'b0;
      if (start) begin
        active        <= 1'b1;
        phase         <= PHASE_LOAD;
        store_pending <= D_NONE;
        pass          <= 6'd0;
      end
      else begin
        if (advance) begin
          pass <= pass + 6'd1;
        end
        case (phase)
          PHASE_RUN : begin
            if (last_iteration) begin
              phase <= (store_held == D_NONE) ? PHASE_LOAD : PHASE_LOW;
            end
          end
          PHASE_LOW : begin
            phase <= PHASE_HIGH;
          end
          PHASE_HIGH : begin
            phase         <= PHASE_LOAD;
            store_pending <= store_held;
          end
          default : begin
            if (active) begin
              store_pending <= D_NONE;
              if (store_pending == D_DIVIDE_MAJOR) begin
                divide_start <= 1'b1;
              end
              if (code_kind == KIND_MULTIPLY) begin
                phase <= PHASE_RUN;
              end
              else if (sync_ready) begin
                if (code_kind == KIND_FINISH) begin
                  active <= 1'b0;
                  done   <= 1'b1;
                end
                else begin
                  divide_start <= 1'b1;
                end
              end
            end
          end
        endcase
      end
    end
  end

  wire [16:0] first_word;
  wire [16:0] next_word;

  assign first_word = program_word(6'd0);
  assign next_word  = program_word(pass + 6'd1);

  always @(posedge clk) begin
    if (start) begin
      code         <= first_word;
      y_iterations <= iterations_of(first_word[8:5]);
    end
    else if (advance) begin
      code         <= next_word;
      y_iterations <= iterations_of(next_word[8:5]);
    end
  end

  // ==== Divider requests ====

  // A division runs for 25 or 24 steps, so only the lowest bit of the count
  // is held; the upper bits are constant rather than registers that only
  // ever load the same value.
  reg divide_odd;

  assign divide_iterations = {4'b1100, divide_odd};

  always @(posedge clk) begin
    if (load_cycle) begin
      if (store_pending == D_DIVIDE_MAJOR) begin
        divide_divisor <= sum[25:0];
        divide_odd     <= 1'b1;
      end
      else if (code_kind == KIND_MINOR_DIVIDE) begin
        divide_divisor <= temp3[25:0];
        divide_odd     <= 1'b1;
      end
      else begin
        divide_divisor <= {6'd0, width_shifted[11:0], 8'd0};
        divide_odd     <= 1'b0;
      end
    end
  end

  // ==== Multiply-accumulate step ====

  // Once a pass has used its multiplier bits the digits are zero, so the
  // shifts run on between passes without changing the accumulator.
  always @(posedge clk) begin
    if (multiply_load) begin
      multiplicand    <= x_source;
      multiplier      <= y_source;
      multiplier_low  <= 1'b0;
      iterations_left <= y_iterations;
      negate          <= code_negate;
      store_held      <= code_store;
    end
    else begin
      multiplicand    <= {multiplicand[53:0], 2'b00};
      multiplier      <= {{2{multiplier[25]}}, multiplier[25:2]};
      multiplier_low  <= multiplier[1];
      iterations_left <= iterations_left - {3'd0, phase == PHASE_RUN};
    end
  end

  always @(posedge clk) begin
    if (multiply_load & (code_init == INIT_ZERO)) begin
      sum   <= 56'd0;
      carry <= 56'd0;
    end
    else if (multiply_load & (code_init == INIT_ROUND)) begin
      sum   <= 56'd134217728;
      carry <= 56'd0;
    end
    else if (phase == PHASE_RUN) begin
      sum   <= next_sum;
      carry <= {next_majority[54:0], subtract};
    end
    else if (phase == PHASE_LOW) begin
      {resolve_carry, sum[27:0]} <= {1'b0, sum[27:0]} + {1'b0, carry[27:0]};
      carry[27:0]                <= 28'd0;
    end
    else if (phase == PHASE_HIGH) begin
      sum[55:28]   <= sum[55:28] + carry[55:28] + {27'd0, resolve_carry};
      carry[55:28] <= 28'd0;
    end
  end

  // ==== Stores into working registers ====

  always @(posedge clk) begin
    if (load_cycle) begin
      case (store_pending)
        D_TEMP1 : temp1 <= sum[41:0];
        D_TEMP2 : temp2 <= sum[41:0];
        D_TEMP3 : temp3 <= sum[29:0];
        D_TEMP4 : temp4 <= sum[25:0];
        D_OUTER : temp4 <= {3'd0, width};
        default : ;
      endcase
    end
    if (sync_action & (code_kind == KIND_MINOR_DIVIDE)) begin
      inverse_major <= divide_quotient[24:0];
    end
    if (sync_action & (code_kind == KIND_RAMP_DIVIDE)) begin
      inverse_minor <= divide_quotient[24:0];
    end
  end

  // ==== Staged set of every ellipse ====

  genvar e;

  generate
    for (e = 0; e < ELLIPSES; e = e + 1) begin : ellipse
      wire        selected_slot;
      reg  [25:0] stage_a;
      reg  [26:0] stage_b;
      reg  [25:0] stage_c;
      reg  [53:0] stage_q0;
      reg  [53:0] stage_q1;
      reg  [40:0] stage_row0;
      reg  [40:0] stage_row1;
      reg  [41:0] stage_x0;
      reg  [41:0] stage_x1;
      reg  [22:0] stage_outer;
      reg  [3:0]  stage_shift;
      reg  [23:0] stage_ramp;
      reg  [51:0] stage_box;

      assign selected_slot = (slot == e);

      assign form_a_all[e*26 +: 26] = stage_a;
      assign form_b_all[e*27 +: 27] = stage_b;
      assign form_c_all[e*26 +: 26] = stage_c;

      always @(posedge clk) begin
        if (load_box & selected_slot) begin
          stage_box <= {word[60:48], word[44:32], word[28:16], word[12:0]};
        end
        if (load_cycle & selected_slot) begin
          case (store_pending)
            D_OUTER     : stage_outer <= sum[38:16];
            D_FORM_A    : stage_a     <= sum[53:28];
            D_FORM_B    : stage_b     <= sum[54:28];
            D_FORM_C    : stage_c     <= sum[53:28];
            D_DQ_X_0    : stage_x0    <= sum[41:0];
            D_DQ_X_1    : stage_x1    <= sum[41:0];
            D_DQ_ROW_0  : stage_row0  <= sum[40:0];
            D_DQ_ROW_1  : stage_row1  <= sum[40:0];
            D_Q_START_0 : stage_q0    <= sum[53:0];
            D_Q_START_1 : stage_q1    <= sum[53:0];
            default     : ;
          endcase
          if (sync_action & (code_kind == KIND_RAMP_DIVIDE)) begin
            stage_shift <= ramp_shift;
          end
          if (sync_action & (code_kind == KIND_FINISH)) begin
            stage_ramp <= divide_quotient[23:0];
          end
        end
      end

      // ==== Pending set, loaded at commit ====

      reg  [25:0] out_a;
      reg  [26:0] out_b;
      reg  [25:0] out_c;
      reg  [53:0] out_q0;
      reg  [53:0] out_q1;
      reg  [40:0] out_row0;
      reg  [40:0] out_row1;
      reg  [41:0] out_x0;
      reg  [41:0] out_x1;
      reg  [22:0] out_outer;
      reg  [3:0]  out_shift;
      reg  [23:0] out_ramp;
      reg  [51:0] out_box;

      always @(posedge commit_clk) begin
        out_a     <= stage_a;
        out_b     <= stage_b;
        out_c     <= stage_c;
        out_q0    <= stage_q0;
        out_q1    <= stage_q1;
        out_row0  <= stage_row0;
        out_row1  <= stage_row1;
        out_x0    <= stage_x0;
        out_x1    <= stage_x1;
        out_outer <= stage_outer;
        out_shift <= stage_shift;
        out_ramp  <= stage_ramp;
        out_box   <= stage_box;
      end

      assign ell_q_start_0[e*56 +: 56] = {{2{out_q0[53]}}, out_q0};
      assign ell_q_start_1[e*56 +: 56] = {{2{out_q1[53]}}, out_q1};
      assign ell_dq_row_0[e*56 +: 56]  = {{15{out_row0[40]}}, out_row0};
      assign ell_dq_row_1[e*56 +: 56]  = {{15{out_row1[40]}}, out_row1};
      assign ell_dq_x_0[e*56 +: 56]    = {{14{out_x0[41]}}, out_x0};
      assign ell_dq_x_1[e*56 +: 56]    = {{14{out_x1[41]}}, out_x1};
      assign ell_step_x[e*56 +: 56]    = {27'd0, out_a, 3'd0};
      assign ell_step_y[e*56 +: 56]    = {29'd0, out_c, 1'b0};
      assign ell_step_xy[e*56 +: 56]   = {{28{out_b[26]}}, out_b, 1'b0};
      assign ell_outer[e*23 +: 23]     = out_outer;
      assign ell_shift[e*4 +: 4]       = out_shift;
      assign ell_ramp[e*24 +: 24]      = out_ramp;
      assign ell_box[e*52 +: 52]       = out_box;
    end
  endgenerate

endmodule

// ----------------------------------------------------------------------------
// dtm_multiplier.v
// Booth carry-save multiply-add with its stage register
// ----------------------------------------------------------------------------

module dtm_multiplier #(
  parameter               A_WIDTH  = 16,
  parameter               B_WIDTH  = 16,
  parameter               P_WIDTH  = 32,
  parameter               A_SIGNED = 0,
  parameter               NEGATE   = 0,
  parameter               ADDEND   = 1,
  parameter [P_WIDTH-1:0] OFFSET   = {P_WIDTH{1'b0}}
) (
  input  wire               clk,
  input  wire [A_WIDTH-1:0] a,
  input  wire [B_WIDTH-1:0] b,
  input  wire [P_WIDTH-1:0] addend,
  output reg  [P_WIDTH-1:0] sum,
  output reg  [P_WIDTH-1:0] carry
);

  // sum + carry = OFFSET + addend +/- a * b modulo 2^P_WIDTH, with b
  // unsigned and a signed or unsigned. The final addition belongs to the
  // next stage, where it can merge with other terms.
  //
  // Each radix-4 Booth row is a two's complement word with its sign bit
  // inverted, and one constant row pays back the inversions, the last row's
  // negate bit and OFFSET, so no row needs sign extension. A row's negate
  // bit sits in the empty low bits of the row above.

  localparam DIGITS = B_WIDTH / 2 + 1;
  localparam WORD   = A_WIDTH + 2;
  localparam PLACED = P_WIDTH + 2 * DIGITS + WORD;

  // ==== Constant row ====

  function [P_WIDTH-1:0] constant_row;
    input integer unused;
    reg [P_WIDTH-1:0] total;
    integer i;
    begin
      total = OFFSET;
      for (i = 0; i < DIGITS; i = i + 1) begin
        if (2 * i + WORD - 1 < P_WIDTH) begin
          total = total - ({{(P_WIDTH-1){1'b0}}, 1'b1} << (2 * i + WORD - 1));
        end
      end
      if ((NEGATE != 0) && (2 * (DIGITS - 1) < P_WIDTH)) begin
        total = total + ({{(P_WIDTH-1){1'b0}}, 1'b1} << (2 * (DIGITS - 1)));
      end
      constant_row = total;
    end
  endfunction

  localparam [P_WIDTH-1:0] CONSTANT = constant_row(0);
  localparam               ROWS     = DIGITS + (ADDEND != 0) + 1;

  // ==== Reduction schedule ====

  function integer rows_at;
    input integer depth;
    integer count;
    integer i;
    begin
      count = ROWS;
      for (i = 0; i < depth; i = i + 1) begin
        count = 2 * (count / 3) + count % 3;
      end
      rows_at = count;
    end
  endfunction

  function integer level_count;
    input integer rows;
    integer count;
    integer levels;
    begin
      count  = rows;
      levels = 0;
      while (count > 2) begin
        count  = 2 * (count / 3) + count % 3;
        levels = levels + 1;
      end
      level_count = levels;
    end
  endfunction

  localparam LEVELS = level_count(ROWS);

  // ==== Booth rows ====

  wire [B_WIDTH+2:0]  b_padded;
  wire [WORD-1:0]     a_word;
  wire [WORD-1:0]     a_double;
  wire [DIGITS-1:0]   negative;
  wire [P_WIDTH-1:0]  tree [0:(LEVELS+1)*ROWS-1];

  assign b_padded = {2'b00, b, 1'b0};
  assign a_word   = {{2{(A_SIGNED != 0) & a[A_WIDTH-1]}}, a};
  assign a_double = {a_word[WORD-2:0], 1'b0};

  genvar level;
  genvar group;
  genvar row;

  generate
    for (row = 0; row < DIGITS; row = row + 1) begin : digit
      wire              one;
      wire              two;
      wire [WORD-1:0]   selected;
      wire [WORD-1:0]   signed_word;
      wire [PLACED-1:0] placed;

      assign one  = b_padded[2*row+1] ^ b_padded[2*row];
      assign two  = (b_padded[2*row+2] & ~b_padded[2*row+1] & ~b_padded[2*row]) |
                    (~b_padded[2*row+2] & b_padded[2*row+1] & b_padded[2*row]);

      assign negative[row] = b_padded[2*row+2] ^ (NEGATE != 0);

      assign selected    = ({WORD{one}} & a_word) | ({WORD{two}} & a_double);
      assign signed_word = selected ^ {WORD{negative[row]}};

      if (row == 0) begin : first
        assign placed = {{(PLACED-WORD){1'b0}}, ~signed_word[WORD-1], signed_word[WORD-2:0]};
      end
      else begin : other
        assign placed = {{(PLACED-WORD-2){1'b0}}, ~signed_word[WORD-1], signed_word[WORD-2:0], 1'b0, negative[row-1]}
                        << (2 * row - 2);
      end

      assign tree[row] = placed[P_WIDTH-1:0];
    end

    if (ADDEND != 0) begin : addend_row
      assign tree[DIGITS] = addend;
    end
  endgenerate

  assign tree[ROWS-1] = CONSTANT;

  // ==== Carry-save reduction ====

  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : reduce
      localparam COUNT  = rows_at(level);
      localparam GROUPS = COUNT / 3;
      localparam BASE   = level * ROWS;
      localparam NEXT   = (level + 1) * ROWS;

      for (group = 0; group < GROUPS; group = group + 1) begin : compress
        wire [P_WIDTH-1:0] x;
        wire [P_WIDTH-1:0] y;
        wire [P_WIDTH-1:0] z;
        wire [P_WIDTH-1:0] majority;

        assign x        = tree[BASE + 3*group];
        assign y        = tree[BASE + 3*group + 1];
        assign z        = tree[BASE + 3*group + 2];
        assign majority = (x & y) | (x & z) | (y & z);

        assign tree[NEXT + 2*group]     = x ^ y ^ z;
        assign tree[NEXT + 2*group + 1] = {majority[P_WIDTH-2:0], 1'b0};
      end

      for (row = 3*GROUPS; row < COUNT; row = row + 1) begin : carry_over
        assign tree[NEXT + row - GROUPS] = tree[BASE + row];
      end

      for (row = rows_at(level + 1); row < ROWS; row = row + 1) begin : unused
        assign tree[NEXT + row] = {P_WIDTH{1'b0}};
      end
    end
  endgenerate

  // ==== Carry-save register ====

  always @(posedge clk) begin
    sum   <= tree[LEVELS*ROWS];
    carry <= tree[LEVELS*ROWS + 1];
  end

endmodule

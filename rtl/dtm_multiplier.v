// ----------------------------------------------------------------------------
// dtm_multiplier.v
// Two-stage carry-save multiply-add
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
  output wire [P_WIDTH-1:0] product
);

  // product = OFFSET + addend +/- a * b modulo 2^P_WIDTH, with b unsigned
  // and a signed or unsigned. A partial product bit is inverted where its
  // weight is negative (the sign bit of a signed a, or every bit when
  // negated), and one constant row pays back the inversions and adds OFFSET,
  // so no row needs sign extension.

  localparam ROWS = B_WIDTH + (ADDEND != 0) + 1;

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

  // ==== Inversion mask and constant row ====

  function [A_WIDTH-1:0] inversion_mask;
    input integer unused;
    integer j;
    begin
      for (j = 0; j < A_WIDTH; j = j + 1) begin
        inversion_mask[j] = (NEGATE != 0) ^ ((A_SIGNED != 0) && (j == A_WIDTH - 1));
      end
    end
  endfunction

  localparam [A_WIDTH-1:0] INVERT = inversion_mask(0);

  function [P_WIDTH-1:0] constant_row;
    input integer unused;
    reg [P_WIDTH-1:0] total;
    integer i;
    integer j;
    begin
      total = OFFSET;
      for (i = 0; i < B_WIDTH; i = i + 1) begin
        for (j = 0; j < A_WIDTH; j = j + 1) begin
          if (INVERT[j] && (i + j < P_WIDTH)) begin
            total = total - ({{(P_WIDTH-1){1'b0}}, 1'b1} << (i + j));
          end
        end
      end
      constant_row = total;
    end
  endfunction

  localparam [P_WIDTH-1:0] CONSTANT = constant_row(0);

  // ==== Partial products ====

  wire [P_WIDTH-1:0] tree [0:(LEVELS+1)*ROWS-1];

  genvar level;
  genvar group;
  genvar row;

  generate
    for (row = 0; row < B_WIDTH; row = row + 1) begin : partial
      wire [A_WIDTH-1:0]         bits;
      wire [P_WIDTH+A_WIDTH-1:0] placed;

      assign bits   = ({A_WIDTH{b[row]}} & a) ^ INVERT;
      assign placed = {{P_WIDTH{1'b0}}, bits} << row;

      assign tree[row] = placed[P_WIDTH-1:0];
    end
  endgenerate

  generate
    if (ADDEND != 0) begin : addend_row
      assign tree[B_WIDTH] = addend;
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

  reg [P_WIDTH-1:0] sum;
  reg [P_WIDTH-1:0] carry;

  always @(posedge clk) begin
    sum   <= tree[LEVELS*ROWS];
    carry <= tree[LEVELS*ROWS + 1];
  end

  // ==== Final addition ====

  assign product = sum + carry;

endmodule

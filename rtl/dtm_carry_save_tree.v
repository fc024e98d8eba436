// ----------------------------------------------------------------------------
// dtm_carry_save_tree.v
// Carry-save adder tree reducing rows to a few
// ----------------------------------------------------------------------------

module dtm_carry_save_tree #(
  parameter ROWS    = 18,
  parameter WIDTH   = 47,
  parameter OUTPUTS = 2
) (
  input  wire [ROWS*WIDTH-1:0]    rows,
  output wire [OUTPUTS*WIDTH-1:0] reduced
);

  // ==== Tree shape ====

  function integer next_count;
    input integer count;
    begin
      next_count = (count / 3) * 2 + count % 3;
    end
  endfunction

  function integer level_count;
    input integer level;
    integer i;
    begin
      level_count = ROWS;
      for (i = 0; i < level; i = i + 1) begin
        level_count = next_count(level_count);
      end
    end
  endfunction

  function integer level_base;
    input integer level;
    integer i;
    begin
      level_base = 0;
      for (i = 0; i < level; i = i + 1) begin
        level_base = level_base + level_count(i);
      end
    end
  endfunction

  function integer level_total;
    input integer rows_in;
    integer i;
    integer count;
    begin
      level_total = 0;
      count       = rows_in;
      for (i = 0; i < 32; i = i + 1) begin
        if (count > OUTPUTS) begin
          level_total = level_total + 1;
          count       = next_count(count);
        end
      end
    end
  endfunction

  localparam integer LEVELS = level_total(ROWS);
  localparam integer NODES  = level_base(LEVELS) + level_count(LEVELS);

  // ==== Rows of every level, level 0 first ====

  wire [NODES*WIDTH-1:0] node;

  assign node[ROWS*WIDTH-1:0] = rows;

  genvar level;
  genvar group;

  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : tree_level
      localparam integer COUNT  = level_count(level);
      localparam integer SOURCE = level_base(level);
      localparam integer TARGET = level_base(level + 1);

      for (group = 0; group < COUNT / 3; group = group + 1) begin : full_adder
        wire [WIDTH-1:0] x;
        wire [WIDTH-1:0] y;
        wire [WIDTH-1:0] z;
        wire [WIDTH-1:0] majority;

        assign x        = node[(SOURCE + 3*group)*WIDTH +: WIDTH];
        assign y        = node[(SOURCE + 3*group + 1)*WIDTH +: WIDTH];
        assign z        = node[(SOURCE + 3*group + 2)*WIDTH +: WIDTH];
        assign majority = (x & y) | (x & z) | (y & z);

        assign node[(TARGET + 2*group)*WIDTH +: WIDTH]     = x ^ y ^ z;
        assign node[(TARGET + 2*group + 1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
      end

      if (COUNT % 3 != 0) begin : pass_through
        assign node[(TARGET + 2*(COUNT/3))*WIDTH +: (COUNT%3)*WIDTH] =
               node[(SOURCE + 3*(COUNT/3))*WIDTH +: (COUNT%3)*WIDTH];
      end
    end
  endgenerate

  // A tree that already has fewer rows than asked for pads with zero rows.
  localparam integer LAST = level_count(LEVELS);

  generate
    if (LAST >= OUTPUTS) begin : exact
      assign reduced = node[level_base(LEVELS)*WIDTH +: OUTPUTS*WIDTH];
    end
    else begin : padded
      assign reduced = {{(OUTPUTS - LAST)*WIDTH{1'b0}}, node[level_base(LEVELS)*WIDTH +: LAST*WIDTH]};
    end
  endgenerate

endmodule

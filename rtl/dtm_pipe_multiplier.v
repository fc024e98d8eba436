// ----------------------------------------------------------------------------
// dtm_pipe_multiplier.v
// Two-stage unsigned multiplier with an added constant
// ----------------------------------------------------------------------------

module dtm_pipe_multiplier #(
  parameter A_WIDTH = 30,
  parameter B_WIDTH = 17
) (
  input  wire                       clk,
  input  wire [A_WIDTH-1:0]         a,
  input  wire [B_WIDTH-1:0]         b,
  input  wire [A_WIDTH+B_WIDTH-1:0] addend,
  output reg  [A_WIDTH+B_WIDTH-1:0] product
);

  localparam integer WIDTH = A_WIDTH + B_WIDTH;

  // ==== Partial products and the addend row ====

  wire [(B_WIDTH+1)*WIDTH-1:0] rows;
  wire [WIDTH-1:0]             a_wide;

  assign a_wide = {{B_WIDTH{1'b0}}, a};

  genvar i;

  generate
    for (i = 0; i < B_WIDTH; i = i + 1) begin : partial
      assign rows[i*WIDTH +: WIDTH] = (a_wide << i) & {WIDTH{b[i]}};
    end
  endgenerate

  assign rows[B_WIDTH*WIDTH +: WIDTH] = addend;

  // ==== Stage 1, reduction to sum and carry ====

  wire [2*WIDTH-1:0] tree_rows;
  reg  [WIDTH-1:0]   stage_sum;
  reg  [WIDTH-1:0]   stage_carry;

  dtm_carry_save_tree #(
    .ROWS    (B_WIDTH + 1),
    .WIDTH   (WIDTH),
    .OUTPUTS (2)
  ) u_tree (
    .rows    (rows),
    .reduced (tree_rows)
  );

  always @(posedge clk) begin
    stage_sum   <= tree_rows[WIDTH-1:0];
    stage_carry <= tree_rows[2*WIDTH-1:WIDTH];
  end

  // ==== Stage 2, carry-propagate add ====

  always @(posedge clk) begin
    product <= stage_sum + stage_carry;
  end

endmodule

// ----------------------------------------------------------------------------
// dtm_reset_tree.v
// Pin reset register and pipelined reset leaves
// ----------------------------------------------------------------------------

module dtm_reset_tree (
  input  wire clk,
  input  wire reset_n,
  output reg  reset_early,
  output reg  stream_reset,
  output reg  decoder_reset,
  output reg  builder_reset,
  output reg  pipe_reset
);

  reg reset_pin;

  // ==== Pin register and trunk ====

  always @(posedge clk) begin
    reset_pin   <= !reset_n;
    reset_early <= reset_pin;
  end

  // ==== Unit leaves ====

  // Every leaf is one register behind the trunk, so reset_early leads each
  // leaf by exactly one cycle and the port handshakes can drop ahead of it.
  always @(posedge clk) begin
    stream_reset  <= reset_early;
    decoder_reset <= reset_early;
    builder_reset <= reset_early;
    pipe_reset    <= reset_early;
  end

endmodule

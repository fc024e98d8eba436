// ----------------------------------------------------------------------------
// dtm_reset_tree.v
// Pin reset register and pipelined reset leaves
// ----------------------------------------------------------------------------

module dtm_reset_tree (
  input  wire clk,
  input  wire reset_n,
  output wire reset_seen,
  output reg  reset_early,
  output reg  stream_reset,
  output reg  decoder_reset,
  output reg  builder_reset,
  output reg  pipe_reset
);

  reg reset_pin;

  // High from the first edge at which the pin is sampled low until the trunk
  // takes over, so that the port handshakes drop at that edge whatever the
  // width of the pulse.
  assign reset_seen = !reset_n | reset_pin;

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

// ----------------------------------------------------------------------------
// fakeram7_256x34.v
// Behavioural model of the 256x34 curve table SRAM
// ----------------------------------------------------------------------------

// The kit's model ORs a written word into the old one, so tables that are
// rebuilt every frame need this model, which overwrites.
module fakeram7_256x34 (
  output reg  [33:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [33:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [33:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
    else begin
      rd_out <= 34'bx;
    end
  end

endmodule

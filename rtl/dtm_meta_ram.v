// ----------------------------------------------------------------------------
// dtm_meta_ram.v
// Metadata SRAM wrapper, two banks of 64 words
// ----------------------------------------------------------------------------

module dtm_meta_ram (
  input  wire        clk,
  input  wire        write,
  input  wire [6:0]  write_address,
  input  wire [63:0] write_data,
  input  wire        read,
  input  wire [6:0]  read_address,
  output wire [63:0] read_data
);

  wire [6:0] address;

  // The decoder writes only while the builder is idle, so the ports never meet
  assign address = write ? write_address : read_address;

  fakeram7_128x64 u_ram (
    .clk     (clk),
    .ce_in   (write | read),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule

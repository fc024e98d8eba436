// ----------------------------------------------------------------------------
// dtm_table_ram.v
// Curve table SRAM wrapper, 256 words of 34 bits
// ----------------------------------------------------------------------------

module dtm_table_ram (
  input  wire        clk,
  input  wire        write,
  input  wire [7:0]  address,
  input  wire [33:0] write_data,
  output wire [33:0] read_data
);

  // The clock is gated per access, so the macro is enabled on every edge that
  // reaches it. Its model drives unknown data after an edge with ce_in low.
  fakeram7_256x34 u_ram (
    .clk     (clk),
    .ce_in   (1'b1),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule

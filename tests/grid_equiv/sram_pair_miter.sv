// =============================================================================
// sram_pair_miter.sv    One 256 x 128 array against two 256 x 64
// =============================================================================

module sram_pair_miter (
  input         clk,
  input         ce,
  input         we,
  input [7:0]   addr,
  input [127:0] wd
);

  wire [127:0] wide_rd;
  wire [63:0]  low_rd, high_rd;

  fakeram_256x128 wide (
    .clk (clk), .ce_in (ce), .we_in (we), .addr_in (addr), .wd_in (wd), .rd_out (wide_rd)
  );

  fakeram_256x64 low (
    .clk (clk), .ce_in (ce), .we_in (we), .addr_in (addr), .wd_in (wd[63:0]), .rd_out (low_rd)
  );

  fakeram_256x64 high (
    .clk (clk), .ce_in (ce), .we_in (we), .addr_in (addr), .wd_in (wd[127:64]), .rd_out (high_rd)
  );

  always @*
    assert (wide_rd == {high_rd, low_rd});

endmodule

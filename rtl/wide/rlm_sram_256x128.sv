// =============================================================================
// rlm_sram_256x128.sv   256 x 128 single-port SRAM wrapper
// =============================================================================

module rlm_sram_256x128 (
  input  logic         clk,
  input  logic         rst,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         scan_en
);

  // The macro's clock pin charges on every edge, access or not, so its
  // clock runs only in cycles with the chip enable set.
  logic macro_clk;

  rlm_clock_gate u_gate (
    .clk     (clk),
    .enable  (ce),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  // Scan shift must never write the array.
  logic write_enable;

  assign write_enable = we & ~scan_en;

  fakeram_256x128 u_ram (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (write_enable),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule

// =============================================================================
// grid_equiv_miter.sv    Grid of 2.1 against the wide grid
// =============================================================================

module grid_equiv_miter (
  input         clk,
  input         free_rst,
  input         scan_en,
  input         gw_valid,
  input         gw_snapshot,
  input [6:0]   gw_row,
  input [511:0] gw_data,
  input         rq_valid,
  input         rq_snapshot,
  input [6:0]   rq_row,
  input         rq_half,
  input [16:0]  rq_tag,
  input [7:0][63:0] original_rd
);

  // Start-up reset
  reg [1:0] started = 2'd0;

  always @(posedge clk)
    if (!started[1])
      started <= started + 2'd1;

  wire rst = free_rst | !started[1];

  // Grid ports
  wire         original_rq_ready, mutated_rq_ready;
  wire         original_rd_valid, mutated_rd_valid;
  wire         original_rd_half, mutated_rd_half;
  wire [16:0]  original_rd_tag, mutated_rd_tag;
  wire [511:0] original_rd_data, mutated_rd_data;

  // SRAM pins, eight 256 x 64 banks and four 256 x 128 banks
  wire [7:0]         original_clk, original_ce, original_we;
  wire [7:0][7:0]    original_addr;
  wire [7:0][63:0]   original_wd;
  wire [3:0]         mutated_clk, mutated_ce, mutated_we;
  wire [3:0][7:0]    mutated_addr;
  wire [3:0][127:0]  mutated_wd;
  wire [3:0][127:0]  mutated_rd;

  rlm_grid_original original (
    .clk (clk), .rst (rst), .scan_en (scan_en),
    .gw_valid (gw_valid), .gw_snapshot (gw_snapshot), .gw_row (gw_row), .gw_data (gw_data),
    .rq_valid (rq_valid), .rq_ready (original_rq_ready), .rq_snapshot (rq_snapshot),
    .rq_row (rq_row), .rq_half (rq_half), .rq_tag (rq_tag),
    .ram0_clk (original_clk[0]), .ram0_ce_in (original_ce[0]), .ram0_we_in (original_we[0]),
    .ram0_addr_in (original_addr[0]), .ram0_wd_in (original_wd[0]), .ram0_rd_out (original_rd[0]),
    .ram1_clk (original_clk[1]), .ram1_ce_in (original_ce[1]), .ram1_we_in (original_we[1]),
    .ram1_addr_in (original_addr[1]), .ram1_wd_in (original_wd[1]), .ram1_rd_out (original_rd[1]),
    .ram2_clk (original_clk[2]), .ram2_ce_in (original_ce[2]), .ram2_we_in (original_we[2]),
    .ram2_addr_in (original_addr[2]), .ram2_wd_in (original_wd[2]), .ram2_rd_out (original_rd[2]),
    .ram3_clk (original_clk[3]), .ram3_ce_in (original_ce[3]), .ram3_we_in (original_we[3]),
    .ram3_addr_in (original_addr[3]), .ram3_wd_in (original_wd[3]), .ram3_rd_out (original_rd[3]),
    .ram4_clk (original_clk[4]), .ram4_ce_in (original_ce[4]), .ram4_we_in (original_we[4]),
    .ram4_addr_in (original_addr[4]), .ram4_wd_in (original_wd[4]), .ram4_rd_out (original_rd[4]),
    .ram5_clk (original_clk[5]), .ram5_ce_in (original_ce[5]), .ram5_we_in (original_we[5]),
    .ram5_addr_in (original_addr[5]), .ram5_wd_in (original_wd[5]), .ram5_rd_out (original_rd[5]),
    .ram6_clk (original_clk[6]), .ram6_ce_in (original_ce[6]), .ram6_we_in (original_we[6]),
    .ram6_addr_in (original_addr[6]), .ram6_wd_in (original_wd[6]), .ram6_rd_out (original_rd[6]),
    .ram7_clk (original_clk[7]), .ram7_ce_in (original_ce[7]), .ram7_we_in (original_we[7]),
    .ram7_addr_in (original_addr[7]), .ram7_wd_in (original_wd[7]), .ram7_rd_out (original_rd[7]),
    .rd_valid (original_rd_valid), .rd_half (original_rd_half), .rd_tag (original_rd_tag),
    .rd_data (original_rd_data)
  );

  rlm_grid_mutated mutated (
    .clk (clk), .rst (rst), .scan_en (scan_en),
    .gw_valid (gw_valid), .gw_snapshot (gw_snapshot), .gw_row (gw_row), .gw_data (gw_data),
    .rq_valid (rq_valid), .rq_ready (mutated_rq_ready), .rq_snapshot (rq_snapshot),
    .rq_row (rq_row), .rq_half (rq_half), .rq_tag (rq_tag),
    .ram0_clk (mutated_clk[0]), .ram0_ce_in (mutated_ce[0]), .ram0_we_in (mutated_we[0]),
    .ram0_addr_in (mutated_addr[0]), .ram0_wd_in (mutated_wd[0]), .ram0_rd_out (mutated_rd[0]),
    .ram1_clk (mutated_clk[1]), .ram1_ce_in (mutated_ce[1]), .ram1_we_in (mutated_we[1]),
    .ram1_addr_in (mutated_addr[1]), .ram1_wd_in (mutated_wd[1]), .ram1_rd_out (mutated_rd[1]),
    .ram2_clk (mutated_clk[2]), .ram2_ce_in (mutated_ce[2]), .ram2_we_in (mutated_we[2]),
    .ram2_addr_in (mutated_addr[2]), .ram2_wd_in (mutated_wd[2]), .ram2_rd_out (mutated_rd[2]),
    .ram3_clk (mutated_clk[3]), .ram3_ce_in (mutated_ce[3]), .ram3_we_in (mutated_we[3]),
    .ram3_addr_in (mutated_addr[3]), .ram3_wd_in (mutated_wd[3]), .ram3_rd_out (mutated_rd[3]),
    .rd_valid (mutated_rd_valid), .rd_half (mutated_rd_half), .rd_tag (mutated_rd_tag),
    .rd_data (mutated_rd_data)
  );

  // Wide bank b holds the words of banks 2b and 2b+1 side by side. Driven
  // alike, the arrays give these read data at every cycle (the sram task).
  for (genvar b = 0; b < 4; b++) begin : pair
    assign mutated_rd[b] = {original_rd[2*b+1], original_rd[2*b]};
  end

  // SRAM pins from power-up, so that the arrays of both grids see the
  // same accesses in every cycle
  always @* begin
    for (int n = 0; n < 8; n++) begin
      assert (original_clk[n] == mutated_clk[n/2]);
      assert (original_ce[n] == mutated_ce[n/2]);
      assert (original_we[n] == mutated_we[n/2]);
      assert (original_addr[n] == mutated_addr[n/2]);
      assert (original_wd[n] == mutated_wd[n/2][64*(n%2) +: 64]);
    end
  end

  // Grid outputs after the start-up reset
  always @* begin
    if (started[1]) begin
      assert (original_rq_ready == mutated_rq_ready);
      assert (original_rd_valid == mutated_rd_valid);
      assert (original_rd_half == mutated_rd_half);
      assert (original_rd_tag == mutated_rd_tag);
      assert (original_rd_data == mutated_rd_data);
    end
  end

endmodule

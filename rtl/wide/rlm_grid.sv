// =============================================================================
// rlm_grid.sv    Channel grid of the wide-bank derivative: four 256 x 128
//                banks, two subcarriers a word, with write priority
// =============================================================================

module rlm_grid (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 gw_valid,
  input  logic                 gw_snapshot,
  input  logic [6:0]           gw_row,
  input  logic [8*64-1:0]      gw_data,

  input  logic                 rq_valid,
  output logic                 rq_ready,
  input  logic                 rq_snapshot,
  input  logic [6:0]           rq_row,
  input  logic                 rq_half,
  input  rlm_pkg::win_tag_t    rq_tag,

  output logic                 rd_valid,
  output logic                 rd_half,
  output rlm_pkg::win_tag_t    rd_tag,
  output logic [8*64-1:0]      rd_data
);

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------
  // A grid write takes every bank, so a read window waits ahead of the bank
  // address registers and the read pipeline never stalls.
  logic       read_grant;
  logic       access;
  logic [6:0] rq_row_next;

  assign rq_ready    = ~gw_valid;
  assign read_grant  = rq_valid & ~gw_valid;
  assign access      = gw_valid | read_grant;
  assign rq_row_next = rq_row + 7'd1;

  // ---------------------------------------------------------------------------
  // Window tag pipeline
  // ---------------------------------------------------------------------------
  // Edge 0 with the bank address, edge 1 with the SRAM read, edge 2 with the
  // read data
  logic              window_valid_q;
  logic              window_half_q;
  rlm_pkg::win_tag_t window_tag_q;
  logic              sram_valid_q;
  logic              sram_half_q;
  rlm_pkg::win_tag_t sram_tag_q;
  logic              tag_clk;
  logic              sram_tag_clk;
  logic              rd_tag_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid_q <= 1'b0;
      sram_valid_q   <= 1'b0;
      rd_valid       <= 1'b0;
    end else begin
      window_valid_q <= read_grant;
      sram_valid_q   <= window_valid_q;
      rd_valid       <= sram_valid_q;
    end
  end

  rlm_clock_gate u_tag_gate (
    .clk     (clk),
    .enable  (read_grant),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (tag_clk)
  );

  rlm_clock_gate u_sram_tag_gate (
    .clk     (clk),
    .enable  (window_valid_q),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (sram_tag_clk)
  );

  rlm_clock_gate u_rd_tag_gate (
    .clk     (clk),
    .enable  (sram_valid_q),
    .rst     (rst),
    .scan_en (scan_en),
    .gclk    (rd_tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    window_half_q <= rq_half;
    window_tag_q  <= rq_tag;
  end

  always_ff @(posedge sram_tag_clk) begin
    sram_half_q <= window_half_q;
    sram_tag_q  <= window_tag_q;
  end

  always_ff @(posedge rd_tag_clk) begin
    rd_half <= sram_half_q;
    rd_tag  <= sram_tag_q;
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  // Bank w holds slots 2w (half 0, bits 63:0) and 2w+1 (half 1, bits
  // 127:64) of every group of eight subcarriers, at the row address of the
  // eight-bank grid. Bits 63:60 of each half are zero, so no register holds
  // them.
  for (genvar b = 0; b < 4; b++) begin : bank
    logic         enable_q;
    logic         write_q;
    logic [7:0]   address_d;
    logic [7:0]   address_q;
    logic [119:0] write_data_q;
    logic [127:0] sram_rdata;
    logic [119:0] read_data_q;
    logic         address_clk;
    logic         write_clk;
    logic         read_clk;

    // Banks below the window start (slots 0 to 3) read the next row
    always_comb begin
      if (gw_valid)
        address_d = {gw_snapshot, gw_row};
      else if (rq_half && b < 2)
        address_d = {rq_snapshot, rq_row_next};
      else
        address_d = {rq_snapshot, rq_row};
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        enable_q <= 1'b0;
        write_q  <= 1'b0;
      end else begin
        enable_q <= access;
        write_q  <= gw_valid;
      end
    end

    rlm_clock_gate u_address_gate (
      .clk     (clk),
      .enable  (access),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (address_clk)
    );

    rlm_clock_gate u_write_gate (
      .clk     (clk),
      .enable  (gw_valid),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (write_clk)
    );

    // Loads in the cycle after an SRAM read
    rlm_clock_gate u_read_gate (
      .clk     (clk),
      .enable  (sram_valid_q),
      .rst     (rst),
      .scan_en (scan_en),
      .gclk    (read_clk)
    );

    always_ff @(posedge address_clk) begin
      address_q <= address_d;
    end

    always_ff @(posedge write_clk) begin
      write_data_q <= {gw_data[64*(2*b+1) +: 60], gw_data[64*(2*b) +: 60]};
    end

    rlm_sram_256x128 u_sram (
      .clk     (clk),
      .rst     (rst),
      .ce      (enable_q),
      .we      (write_q),
      .addr    (address_q),
      .wdata   ({4'b0, write_data_q[119:60], 4'b0, write_data_q[59:0]}),
      .rdata   (sram_rdata),
      .scan_en (scan_en)
    );

    always_ff @(posedge read_clk) begin
      read_data_q <= {sram_rdata[123:64], sram_rdata[59:0]};
    end

    assign rd_data[64*(2*b)   +: 64] = {4'b0, read_data_q[59:0]};
    assign rd_data[64*(2*b+1) +: 64] = {4'b0, read_data_q[119:60]};
  end

endmodule

// =============================================================================
// rlm_scan_write_tb.sv    SRAM contents kept through scan shift
// =============================================================================

`timescale 1ns/1ps

module rlm_scan_write_tb;

  localparam int  CHAINS  = 16;
  localparam int  FIXED   = 3;
  localparam real PERIOD  = 10.0;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic                clk     = 1'b0;
  logic                pclk    = 1'b0;
  logic                scan_en = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;
  wire  [511:0]        fft_out_data;
  wire                 fft_out_valid;
  wire                 fft_out_sos;
  wire  [3:0]          fft_out_symbol;
  wire  [6:0]          fft_out_slot;
  wire  [2:0]          fft_out_carrier;
  wire                 res_valid;
  wire                 res_last;
  wire  [63:0]         res_data;
  wire  [31:0]         apb_prdata;
  wire                 apb_pready;
  wire                 apb_pslverr;

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) pclk = ~pclk;

  redhead_rlm dut (
    .clk             (clk),
    .rst_n           (1'b0),
    .pclk            (pclk),
    .presetn         (1'b0),
    .fft_in_data     (512'd0),
    .fft_in_valid    (1'b0),
    .fft_in_sos      (1'b0),
    .fft_in_symbol   (4'd0),
    .fft_in_slot     (7'd0),
    .fft_in_carrier  (3'd0),
    .fft_out_data    (fft_out_data),
    .fft_out_valid   (fft_out_valid),
    .fft_out_sos     (fft_out_sos),
    .fft_out_symbol  (fft_out_symbol),
    .fft_out_slot    (fft_out_slot),
    .fft_out_carrier (fft_out_carrier),
    .res_valid       (res_valid),
    .res_ready       (1'b0),
    .res_last        (res_last),
    .res_data        (res_data),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  `include "probes.svh"

  // ---------------------------------------------------------------------------
  // Patterns and preload
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] mixed;
    mixed = value * 32'h9E37_79B1;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B_3C6D;
    mixed = mixed ^ (mixed >> 12);
    mixed = mixed * 32'h297A_2D39;
    return mixed ^ (mixed >> 15);
  endfunction

  // all ones, all zeros, alternating, then random
  function automatic logic pattern_bit(input int pattern, input int chain, input int index);
    logic [31:0] mixed;
    mixed = mix(32'(index) ^ mix(32'(pattern * CHAINS + chain)));
    case (pattern)
      0:       return 1'b1;
      1:       return 1'b0;
      2:       return 1'((index + chain) % 2);
      default: return mixed[0];
    endcase
  endfunction

  // The low 64 bits of a word are those of a 64-bit array, so the arrays of
  // every grid take the same low halves.
  function automatic logic [127:0] preload(input int array, input int address);
    logic [127:0] word;
    word = {mix(32'(array * 1024 + 512 + 2 * address)), mix(32'(array * 1024 + 512 + 2 * address + 1)),
            mix(32'(array * 1024 + 2 * address)), mix(32'(array * 1024 + 2 * address + 1))};
    return ARRAY_WIDTH[array] == 128 ? word : word & ((128'd1 << ARRAY_WIDTH[array]) - 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------
  int length  [CHAINS];
  int enabled [ARRAYS];
  int leaked  [ARRAYS];
  int changed [ARRAYS];
  int longest  = 0;
  int random   = 4;
  int patterns = 0;
  int failed   = 0;
  int cycles   = 0;

  initial begin
    for (int array = 0; array < ARRAYS; array++)
      for (int address = 0; address < ARRAY_DEPTH[array]; address++)
        store_word(array, address, preload(array, address));

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("ERROR scan_write: no length for chain %0d", chain);
        failed++;
        length[chain] = 1;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    void'($value$plusargs("random_patterns=%d", random));
    patterns = FIXED + random;

    // Sampled mid-cycle, the enables are the values that the SRAMs take at
    // the next rising edge.
    for (int pattern = 0; pattern < patterns; pattern++) begin
      for (int shift = 0; shift < longest; shift++) begin
        @(negedge clk);
        cycles++;
        for (int array = 0; array < ARRAYS; array++) begin
          if (write_ungated[array] === 1'b1 && chip_enable[array] === 1'b1)
            enabled[array]++;
          if (write_pin[array] !== 1'b0 && chip_enable[array] !== 1'b0)
            leaked[array]++;
        end
        for (int chain = 0; chain < CHAINS; chain++)
          scan_in[chain] = pattern_bit(pattern, chain, shift);
      end
    end
    @(negedge clk);

    for (int array = 0; array < ARRAYS; array++) begin
      for (int address = 0; address < ARRAY_DEPTH[array]; address++) begin
        if (stored_word(array, address) !== preload(array, address)) begin
          if (changed[array] == 0)
            $display("NOTE  %s word %0d is %h, preloaded %h", ARRAY_NAME[array], address,
                     stored_word(array, address), preload(array, address));
          changed[array]++;
        end
      end
      $display("ARRAY %0d %s words %0d changed %0d enabled %0d leaked %0d", array, ARRAY_NAME[array],
               ARRAY_DEPTH[array], changed[array], enabled[array], leaked[array]);
      if (changed[array] != 0 || enabled[array] == 0 || leaked[array] != 0)
        failed++;
    end
    $display("NOTE  %0d patterns, %0d shift cycles with scan_en at 1", patterns, cycles);
    if (failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL scan_write: %0d arrays fail", failed);
    $finish;
  end

endmodule

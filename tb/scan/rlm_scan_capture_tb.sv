// =============================================================================
// rlm_scan_capture_tb.sv    One-cycle capture between scan loads
// =============================================================================

`timescale 1ns/1ps

module rlm_scan_capture_tb;

  localparam int  CHAINS   = 16;
  localparam real PERIOD   = 10.0;
  localparam int  REPORTED = 100;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic                clk     = 1'b0;
  logic                pclk    = 1'b0;
  logic                scan_en = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [527:0]        fft_in  = '0;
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
    .fft_in_data     (fft_in[511:0]),
    .fft_in_valid    (fft_in[512]),
    .fft_in_sos      (fft_in[513]),
    .fft_in_symbol   (fft_in[517:514]),
    .fft_in_slot     (fft_in[524:518]),
    .fft_in_carrier  (fft_in[527:525]),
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

  `include "capture.svh"

  // ---------------------------------------------------------------------------
  // Patterns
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

  // Odd patterns are the complements of the even ones before them, so that
  // every flop captures both values.
  function automatic logic pattern_bit(input int pattern, input int chain, input int index);
    logic [31:0] mixed;
    mixed = mix(32'(index) ^ mix(32'((pattern / 2) * CHAINS + chain)));
    return mixed[0] ^ 1'(pattern % 2);
  endfunction

  function automatic logic input_bit(input int pattern, input int index);
    logic [31:0] mixed;
    mixed = mix(32'(index) ^ mix(32'h5CA7_0000 + 32'(pattern / 2)));
    return mixed[0] ^ 1'(pattern % 2);
  endfunction

  // ---------------------------------------------------------------------------
  // Load, capture and unload
  // ---------------------------------------------------------------------------
  // After n load shifts, position p of every chain holds load bit n - 1 - p,
  // and after k unload shifts scan_out gives position length - 1 - k.
  int   length [CHAINS];
  logic unloaded [CHAINS][];
  int   wrong [PAIRS];
  int   longest  = 0;
  int   patterns = 4;
  int   compared = 0;
  int   failed   = 0;
  int   reported = 0;
  int   total    = 0;

  function automatic logic expected(input int pattern, input int pair);
    logic source;
    if (FROM_INPUT[pair])
      source = input_bit(pattern, SOURCE_POSITION[pair]);
    else
      source = pattern_bit(pattern, SOURCE_CHAIN[pair], longest - 1 - SOURCE_POSITION[pair]);
    return source ^ INVERTED[pair];
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("ERROR scan_capture: no length for chain %0d", chain);
        failed++;
        length[chain] = 1;
      end
      if (length[chain] > longest)
        longest = length[chain];
      unloaded[chain] = new[length[chain]];
    end
    void'($value$plusargs("capture_patterns=%d", patterns));

    // The unload of each pattern shifts the next one in.
    @(negedge clk);
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      for (int shift = 0; shift < longest; shift++) begin
        if (pattern > 0)
          for (int chain = 0; chain < CHAINS; chain++)
            if (shift < length[chain])
              unloaded[chain][length[chain] - 1 - shift] = scan_out[chain];
        for (int chain = 0; chain < CHAINS; chain++)
          scan_in[chain] = pattern < patterns ? pattern_bit(pattern, chain, shift) : 1'b0;
        @(negedge clk);
      end

      if (pattern > 0) begin
        for (int pair = 0; pair < PAIRS; pair++) begin
          compared++;
          if (unloaded[TARGET_CHAIN[pair]][TARGET_POSITION[pair]] !== expected(pattern - 1, pair)) begin
            wrong[pair]++;
            total++;
          end
        end
      end

      // scan_en low for exactly one rising edge
      if (pattern < patterns) begin
        for (int index = 0; index < CAPTURE_INPUTS; index++)
          fft_in[index] = input_bit(pattern, index);
        scan_en = 1'b0;
        @(negedge clk);
        scan_en = 1'b1;
      end
    end

    for (int pair = 0; pair < PAIRS; pair++) begin
      if (wrong[pair] != 0) begin
        if (reported < REPORTED)
          $display("WRONG %0d in %0d of %0d", pair, wrong[pair], patterns);
        reported++;
        failed++;
      end
    end
    $display("CAPTURE pairs %0d patterns %0d compared %0d wrong %0d", PAIRS, patterns, compared, total);
    if (failed == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL scan_capture: %0d flops capture a wrong value", failed);
    $finish;
  end

endmodule

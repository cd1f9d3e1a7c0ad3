// =============================================================================
// rlm_latency_monitor.sv    Bank-to-lane and estimator write latencies
// =============================================================================

`timescale 1ns/1ps

module rlm_latency_monitor #(
  parameter int BANKS          = 8,
  parameter int SLOTS_PER_BANK = 1,
  parameter int LANES          = 8,
  parameter int LATENCY        = 4
) (
  input logic clk,
  input logic rst,
  input logic scan_en
);

  // Cycles count on the falling edge, so a count read at a rising edge of
  // clk or of a gated clock is the same for every block of that edge.
  longint cycle = 0;

  always @(negedge clk)
    cycle++;

  longint expected [LANES][$];
  longint bank_loads   = 0;
  longint masked_loads = 0;
  longint lane_loads   = 0;
  longint pairs        = 0;
  longint mismatches   = 0;
  longint unpaired     = 0;
  longint largest      = 0;
  int     reported     = 0;

  function automatic bit running();
    return rst === 1'b0 && scan_en === 1'b0;
  endfunction

  function automatic void complain(input string text);
    if (reported < 10)
      $display("ERROR latency t=%0.3f ns: %0s", $realtime, text);
    reported++;
  endfunction

  // ---------------------------------------------------------------------------
  // Bank address register loads
  // ---------------------------------------------------------------------------
  // A load is for a read when the grid grants a read request in that cycle.
  // Bank b holds read-data slots b * SLOTS_PER_BANK up to the next bank's.
  // Slot j feeds lane j, or lane j xor 4 when the window starts at slot 4,
  // and only lanes that carry a data RE load their input register.
  logic [BANKS-1:0] address_clk;

  initial
    if (BANKS * SLOTS_PER_BANK != LANES)
      $fatal(1, "latency monitor: %0d banks of %0d slots do not fill %0d lanes", BANKS, SLOTS_PER_BANK, LANES);

  for (genvar b = 0; b < BANKS; b++) begin : bank
    assign address_clk[b] = u_grid.bank[b].address_clk;

    always @(posedge address_clk[b]) begin
      int lane;
      if (running() && u_grid.rq_valid === 1'b1 && u_grid.gw_valid === 1'b0) begin
        bank_loads++;
        for (int slot = b * SLOTS_PER_BANK; slot < (b + 1) * SLOTS_PER_BANK; slot++) begin
          lane = (u_grid.rq_half === 1'b1) ? (slot ^ 4) : slot;
          if (u_grid.rq_tag.data_re[lane] === 1'b1)
            expected[lane].push_back(cycle);
          else
            masked_loads++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane input register loads
  // ---------------------------------------------------------------------------
  logic [LANES-1:0] input_clk;

  for (genvar i = 0; i < LANES; i++) begin : lane
    assign input_clk[i] = g_lane[i].u_lane.stage_clk[0];

    always @(posedge input_clk[i]) begin
      longint latency;
      if (running()) begin
        lane_loads++;
        if (expected[i].size() == 0) begin
          unpaired++;
          complain($sformatf("lane %0d input register loaded in cycle %0d with no bank address load before it",
                             i, cycle));
        end else begin
          latency = cycle - expected[i].pop_front();
          pairs++;
          if (latency > largest)
            largest = latency;
          if (latency != LATENCY) begin
            mismatches++;
            complain($sformatf("lane %0d input register loaded %0d cycles after its bank address register",
                               i, latency));
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  final begin
    for (int i = 0; i < LANES; i++) begin
      if (expected[i].size() != 0)
        complain($sformatf("lane %0d never loaded for %0d reads, the first from cycle %0d",
                           i, expected[i].size(), expected[i][0]));
      unpaired += expected[i].size();
    end
    $display("NOTE  latency: %0d bank address loads for reads (%0d to masked lanes), %0d lane input loads, %0d pairs",
             bank_loads, masked_loads, lane_loads, pairs);
    $display("FIGURE bank_to_lane_cycles %0d", largest);
    if (pairs == 0)
      $display("BENCH FAIL latency: no read reached a lane");
    else if (mismatches != 0 || unpaired != 0)
      $display("BENCH FAIL latency: %0d pairs not %0d cycles apart, %0d loads unpaired", mismatches, LATENCY,
               unpaired);
    else
      $display("LATENCY PASS %0d pairs, all %0d cycles", pairs, LATENCY);
  end

endmodule

// The make target gives the level's grid. The defaults are the eight banks
// of the released levels.
`ifndef RLM_GRID_BANKS
`define RLM_GRID_BANKS 8
`endif
`ifndef RLM_GRID_SLOTS_PER_BANK
`define RLM_GRID_SLOTS_PER_BANK 1
`endif

bind redhead_rlm rlm_latency_monitor #(
  .BANKS          (`RLM_GRID_BANKS),
  .SLOTS_PER_BANK (`RLM_GRID_SLOTS_PER_BANK)
) u_latency_monitor (
  .clk     (clk),
  .rst     (rst),
  .scan_en (scan_en)
);

// =============================================================================
// Estimator write latency D
// =============================================================================

module rlm_write_latency_monitor #(
  parameter int LATENCY = 9
) (
  input logic                clk,
  input logic                rst,
  input logic                scan_en,
  input logic                fft_in_valid,
  input logic                fft_in_sos,
  input logic [3:0]          fft_in_symbol,
  input logic [6:0]          fft_in_slot,
  input logic [2:0]          fft_in_carrier,
  input logic                cap_valid,
  input rlm_pkg::cap_desc_t  cap_desc,
  input logic                cap_missed
);

  longint cycle = 0;

  always @(negedge clk)
    cycle++;

  // A plusarg adds cycles to every measured D, so that the check can be seen
  // to refuse a late write.
  int skew = 0;

  initial
    void'($value$plusargs("write_latency_skew=%d", skew));

  typedef struct {
    bit       snapshot;
    int       row;
    longint   last_beat;
  } span_t;

  bit     counting  = 0;
  span_t  current;
  int     beat;
  int     last;
  span_t  pending[$];
  longint spans      = 0;
  longint missed     = 0;
  longint pairs      = 0;
  longint mismatches = 0;
  longint largest    = 0;
  int     reported   = 0;

  function automatic bit running();
    return rst === 1'b0 && scan_en === 1'b0;
  endfunction

  function automatic void complain(input string text);
    if (reported < 10)
      $display("ERROR write latency t=%0.3f ns: %0s", $realtime, text);
    reported++;
  endfunction

  // ---------------------------------------------------------------------------
  // Captured spans at the FFT input
  // ---------------------------------------------------------------------------
  // The head capture takes the first start-of-symbol beat of its occasion.
  // Beats count in valid beats from that beat, and the span ends at beat
  // 3 (rb_start + n_rb) - 1, whose subcarriers close row 12 n_rb / 8 - 1.
  always @(posedge clk) begin
    if (!running()) begin
      counting = 0;
    end else begin
      if (counting && cap_missed === 1'b1) begin
        counting = 0;
        missed++;
      end
      if (!counting && fft_in_valid === 1'b1 && fft_in_sos === 1'b1 && cap_valid === 1'b1 &&
          fft_in_carrier === cap_desc.carrier && fft_in_slot === cap_desc.slot &&
          fft_in_symbol === cap_desc.symbol) begin
        counting         = 1;
        beat             = -1;
        last             = 3 * (int'(cap_desc.rb_start) + int'(cap_desc.n_rb)) - 1;
        current.snapshot = cap_desc.snapshot;
        current.row      = 12 * int'(cap_desc.n_rb) / 8 - 1;
        spans++;
      end
      if (counting && fft_in_valid === 1'b1) begin
        beat++;
        if (beat == last) begin
          current.last_beat = cycle;
          pending.push_back(current);
          counting = 0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Grid writes
  // ---------------------------------------------------------------------------
  // Every bank loads the row's address in one cycle, so bank 0 stands for
  // them all.
  always @(posedge u_grid.bank[0].address_clk) begin
    longint latency;
    if (running() && u_grid.gw_valid === 1'b1 && pending.size() != 0 &&
        u_grid.gw_snapshot === pending[0].snapshot && int'(u_grid.gw_row) == pending[0].row) begin
      latency = cycle - pending[0].last_beat + skew;
      void'(pending.pop_front());
      pairs++;
      if (latency > largest)
        largest = latency;
      if (latency != LATENCY) begin
        mismatches++;
        complain($sformatf("row %0d written %0d cycles after the last beat of its span", u_grid.gw_row, latency));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  final begin
    foreach (pending[i])
      complain($sformatf("row %0d of snapshot %0d never written after its last beat in cycle %0d",
                         pending[i].row, pending[i].snapshot, pending[i].last_beat));
    $display("NOTE  write latency: %0d spans started, %0d missed, %0d last rows written", spans, missed, pairs);
    $display("FIGURE write_latency_d_cycles %0d", largest);
    if (pairs == 0)
      $display("BENCH FAIL write latency: no captured span reached the grid");
    else if (mismatches != 0 || pending.size() != 0)
      $display("BENCH FAIL write latency: %0d spans not %0d cycles, %0d never written", mismatches, LATENCY,
               pending.size());
    else
      $display("WRITE LATENCY PASS %0d spans, all %0d cycles", pairs, LATENCY);
  end

endmodule

bind redhead_rlm rlm_write_latency_monitor u_write_latency_monitor (
  .clk            (clk),
  .rst            (rst),
  .scan_en        (scan_en),
  .fft_in_valid   (fft_in_valid),
  .fft_in_sos     (fft_in_sos),
  .fft_in_symbol  (fft_in_symbol),
  .fft_in_slot    (fft_in_slot),
  .fft_in_carrier (fft_in_carrier),
  .cap_valid      (cap_valid),
  .cap_desc       (cap_desc),
  .cap_missed     (cap_missed)
);

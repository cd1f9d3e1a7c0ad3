// =============================================================================
// rlm_grid_compare_tb.sv    Seeded grid traffic with a cycle trace
// =============================================================================

`timescale 1ns/1ps

module rlm_grid_compare_tb;

  localparam int TAG_BITS = $bits(rlm_pkg::win_tag_t);

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  longint unsigned seed;
  int              cycles;
  string           trace_name;
  int              trace;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 20000;
    if (!$value$plusargs("trace=%s", trace_name))
      trace_name = "grid.trace";
  end

  // ---------------------------------------------------------------------------
  // Grid under test
  // ---------------------------------------------------------------------------
  logic                   clk = 1'b0;
  logic                   rst;
  logic                   scan_en;
  logic                   gw_valid;
  logic                   gw_snapshot;
  logic [6:0]             gw_row;
  logic [8*64-1:0]        gw_data;
  logic                   rq_valid;
  logic                   rq_ready;
  logic                   rq_snapshot;
  logic [6:0]             rq_row;
  logic                   rq_half;
  rlm_pkg::win_tag_t      rq_tag;
  logic                   rd_valid;
  logic                   rd_half;
  rlm_pkg::win_tag_t      rd_tag;
  logic [8*64-1:0]        rd_data;

  always #5 clk = ~clk;

  rlm_grid u_grid (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .gw_valid    (gw_valid),
    .gw_snapshot (gw_snapshot),
    .gw_row      (gw_row),
    .gw_data     (gw_data),
    .rq_valid    (rq_valid),
    .rq_ready    (rq_ready),
    .rq_snapshot (rq_snapshot),
    .rq_row      (rq_row),
    .rq_half     (rq_half),
    .rq_tag      (rq_tag),
    .rd_valid    (rd_valid),
    .rd_half     (rd_half),
    .rd_tag      (rd_tag),
    .rd_data     (rd_data)
  );

  // ---------------------------------------------------------------------------
  // Random source
  // ---------------------------------------------------------------------------
  // An own xorshift generator, so that both builds of the bench drive the
  // same sequence whatever the simulator's seeding does.
  longint unsigned state;

  function automatic longint unsigned next_random();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int unsigned pick(int unsigned limit);
    return int'(next_random() % longint'(limit));
  endfunction

  function automatic logic [6:0] random_row();
    case (pick(16))
      0, 1:    return 7'd127;
      2:       return 7'd0;
      3:       return 7'd126;
      default: return 7'(pick(128));
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Event counts
  // ---------------------------------------------------------------------------
  int write_snapshot[2];
  int window_half[2];
  int last_row_wrap[2];
  int last_row_half0;
  int write_with_window;
  int write_row_last;
  int reset_in_traffic;
  int reset_read_in_flight;
  int scan_en_rise;
  int scan_en_with_access;
  logic [2:0] grant_history;
  logic       rst_q;
  logic       scan_en_q;

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  // Inputs change 1 ns after the rising edge and outputs are traced at the
  // falling edge, so that no sample races a clock edge.
  int reset_left;
  int scan_left;

  task automatic drive_cycle(int cycle);
    logic traffic;

    traffic = cycle >= 8;

    // Reset, first for eight cycles, then now and then in mid-traffic
    if (!traffic)
      rst = 1'b1;
    else if (reset_left > 0) begin
      rst = 1'b1;
      reset_left--;
    end else if (pick(400) == 0) begin
      rst = 1'b1;
      reset_left = pick(3);
    end else
      rst = 1'b0;

    // Scan enable bursts of one to eight cycles
    if (scan_left > 0) begin
      scan_en = 1'b1;
      scan_left--;
    end else if (traffic && pick(200) == 0) begin
      scan_en = 1'b1;
      scan_left = pick(8);
    end else
      scan_en = 1'b0;

    // Grid writes
    gw_valid    = traffic && pick(100) < 30;
    gw_snapshot = pick(2) == 1;
    gw_row      = random_row();
    for (int word = 0; word < 8; word++)
      gw_data[64*word +: 64] = next_random();

    // Read windows
    rq_valid    = traffic && pick(100) < 60;
    rq_snapshot = pick(2) == 1;
    rq_row      = random_row();
    rq_half     = pick(2) == 1;
    for (int bit_index = 0; bit_index < TAG_BITS; bit_index++)
      rq_tag[bit_index] = pick(2) == 1;
  endtask

  // Counts are taken at the edge that consumes the inputs.
  always @(posedge clk) begin
    logic grant;

    grant = rq_valid && !gw_valid && !rst;

    if (rst && !rst_q && grant_history != 3'b0)
      reset_read_in_flight++;
    if (rst && !rst_q)
      reset_in_traffic++;
    if (scan_en && !scan_en_q)
      scan_en_rise++;
    if (scan_en && (gw_valid || rq_valid) && !rst)
      scan_en_with_access++;

    if (!rst) begin
      if (gw_valid) begin
        write_snapshot[gw_snapshot]++;
        if (gw_row == 7'd127)
          write_row_last++;
        if (rq_valid)
          write_with_window++;
      end
      if (grant) begin
        window_half[rq_half]++;
        if (rq_row == 7'd127 && rq_half)
          last_row_wrap[rq_snapshot]++;
        if (rq_row == 7'd127 && !rq_half)
          last_row_half0++;
      end
    end

    grant_history <= rst ? 3'b0 : {grant_history[1:0], grant};
    rst_q         <= rst;
    scan_en_q     <= scan_en;
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  task automatic count_line(string name, int value);
    $display("EVENT %0s %0d", name, value);
    $fdisplay(trace, "EVENT %0s %0d", name, value);
  endtask

  initial begin
    rst           = 1'b1;
    scan_en       = 1'b0;
    gw_valid      = 1'b0;
    rq_valid      = 1'b0;
    grant_history = 3'b0;
    rst_q         = 1'b1;
    scan_en_q     = 1'b0;
    #1;
    state = seed * 64'h9e37_79b9_7f4a_7c15 + 64'd1;
    trace = $fopen(trace_name, "w");
    if (trace == 0)
      $fatal(1, "cannot write %0s", trace_name);
    $fdisplay(trace, "# grid trace seed %0d cycles %0d", seed, cycles);
    $fdisplay(trace, "# cycle rq_ready rd_valid rd_half rd_tag rd_data");

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #1;
      drive_cycle(cycle);
      @(negedge clk);
      $fdisplay(trace, "%0d %b %b %b %h %h", cycle, rq_ready, rd_valid, rd_half, rd_tag, rd_data);
    end

    count_line("write_snapshot0", write_snapshot[0]);
    count_line("write_snapshot1", write_snapshot[1]);
    count_line("write_row127", write_row_last);
    count_line("window_half0", window_half[0]);
    count_line("window_half1", window_half[1]);
    count_line("row127_half0", last_row_half0);
    count_line("row127_half1_snapshot0", last_row_wrap[0]);
    count_line("row127_half1_snapshot1", last_row_wrap[1]);
    count_line("write_with_window", write_with_window);
    count_line("reset_in_traffic", reset_in_traffic);
    count_line("reset_read_in_flight", reset_read_in_flight);
    count_line("scan_en_rise", scan_en_rise);
    count_line("scan_en_with_access", scan_en_with_access);
    $fdisplay(trace, "# end");
    $fclose(trace);
    $display("GRID TRACE %0s: %0d cycles, seed %0d", trace_name, cycles, seed);
    $finish;
  end

endmodule

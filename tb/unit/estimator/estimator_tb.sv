// =============================================================================
// estimator_tb.sv    Channel estimator and FFT pass-through unit testbench
// =============================================================================

module tb;

  localparam int CAPTURES_MAX = 256;
  localparam int LINES_MAX    = 262144;
  localparam int ROWS_MAX     = 32768;
  localparam int DONE_TIMEOUT = 400;
  localparam int REPORT_MAX   = 20;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------
  // captures, bus lines, rows
  logic [31:0]  sizes    [3];
  // {descriptor, allowed, head start, lines, last span line, missed, noise_log, rows}
  logic [143:0] captures [CAPTURES_MAX];
  // {valid, carrier, slot, symbol, sos, data}
  logic [527:0] beats    [LINES_MAX];
  // {row, banks 7 .. 0}
  logic [519:0] rows     [ROWS_MAX];
  // LOG2 of every 16-bit value
  logic [9:0]   log2_expected [65536];

  string vectors;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst;

  always #5 clk = ~clk;

  logic [511:0]        fft_in_data;
  logic                fft_in_valid;
  logic                fft_in_sos;
  logic [3:0]          fft_in_symbol;
  logic [6:0]          fft_in_slot;
  logic [2:0]          fft_in_carrier;
  logic [511:0]        s1_data;
  logic                s1_valid;
  logic                s1_sos;
  logic [3:0]          s1_symbol;
  logic [6:0]          s1_slot;
  logic [2:0]          s1_carrier;
  logic [511:0]        fft_out_data;
  logic                fft_out_valid;
  logic                fft_out_sos;
  logic [3:0]          fft_out_symbol;
  logic [6:0]          fft_out_slot;
  logic [2:0]          fft_out_carrier;

  logic                cap_valid;
  logic                cap_new;
  rlm_pkg::cap_desc_t  cap_desc;
  logic                cap_allowed;
  logic                cap_done;
  logic                cap_missed;
  logic [11:0]         cap_noise_log;
  logic                cap_active;
  logic                gw_valid;
  logic                gw_snapshot;
  logic [6:0]          gw_row;
  logic [8*64-1:0]     gw_data;

  rlm_fft_pipe u_pipe (
    .clk             (clk),
    .fft_in_data     (fft_in_data),
    .fft_in_valid    (fft_in_valid),
    .fft_in_sos      (fft_in_sos),
    .fft_in_symbol   (fft_in_symbol),
    .fft_in_slot     (fft_in_slot),
    .fft_in_carrier  (fft_in_carrier),
    .s1_data         (s1_data),
    .s1_valid        (s1_valid),
    .s1_sos          (s1_sos),
    .s1_symbol       (s1_symbol),
    .s1_slot         (s1_slot),
    .s1_carrier      (s1_carrier),
    .fft_out_data    (fft_out_data),
    .fft_out_valid   (fft_out_valid),
    .fft_out_sos     (fft_out_sos),
    .fft_out_symbol  (fft_out_symbol),
    .fft_out_slot    (fft_out_slot),
    .fft_out_carrier (fft_out_carrier)
  );

  rlm_estimator u_dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .s1_valid      (s1_valid),
    .s1_sos        (s1_sos),
    .s1_symbol     (s1_symbol),
    .s1_slot       (s1_slot),
    .s1_carrier    (s1_carrier),
    .s1_data       (s1_data),
    .cap_valid     (cap_valid),
    .cap_new       (cap_new),
    .cap_desc      (cap_desc),
    .cap_allowed   (cap_allowed),
    .cap_done      (cap_done),
    .cap_missed    (cap_missed),
    .cap_noise_log (cap_noise_log),
    .cap_active    (cap_active),
    .gw_valid      (gw_valid),
    .gw_snapshot   (gw_snapshot),
    .gw_row        (gw_row),
    .gw_data       (gw_data)
  );

  logic [15:0] log2_in;
  logic [9:0]  log2_out;

  rlm_log2 #(.WIDTH(16)) u_log2 (
    .x (log2_in),
    .y (log2_out)
  );

  // ---------------------------------------------------------------------------
  // Bus driver
  // ---------------------------------------------------------------------------
  int driven_line = -1;

  task automatic drive(input logic [527:0] value, input int index);
    {fft_in_valid, fft_in_carrier, fft_in_slot, fft_in_symbol, fft_in_sos, fft_in_data} = value;
    driven_line = index;
  endtask

  task automatic drive_idle();
    drive({1'b0, 3'd0, 7'd0, 4'd0, 1'b0, {16{32'hA5A5_5A5A}}}, -1);
  endtask

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  int passed;
  int failed;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= REPORT_MAX) begin
        $display("FAIL %s", what);
      end
    end
  endtask

  // state shared with the monitor
  int          capture_index;
  int          row_next;
  int          row_end;
  int          rows_seen;
  int          done_seen;
  logic        done_missed;
  logic [11:0] done_noise;
  int          last_line;
  int          last_beat_edge;
  int          last_write_edge;
  logic        snapshot;

  int          cycle;
  logic        write_before;
  logic [527:0] bus_history [2];
  int          bus_seen;

  always @(posedge clk) begin
    if (rst) begin
      bus_seen = 0;
    end else begin
      // pass-through, two stages exactly
      if (bus_seen >= 2) begin
        check({fft_out_valid, fft_out_carrier, fft_out_slot, fft_out_symbol, fft_out_sos, fft_out_data}
              == bus_history[1], $sformatf("pass-through at cycle %0d", cycle));
      end
      bus_history[1] = bus_history[0];
      bus_history[0] = {fft_in_valid, fft_in_carrier, fft_in_slot, fft_in_symbol, fft_in_sos, fft_in_data};
      bus_seen++;

      if (driven_line == last_line && last_line >= 0) begin
        last_beat_edge = cycle;
      end

      // grid writes, in row order, never in consecutive cycles
      if (gw_valid) begin
        check(!write_before, $sformatf("capture %0d: writes in consecutive cycles", capture_index));
        check(row_next < row_end, $sformatf("capture %0d: write with no row expected", capture_index));
        if (row_next < row_end) begin
          check(gw_row == rows[row_next][518:512],
                $sformatf("capture %0d: row %0d, expected %0d", capture_index, gw_row, rows[row_next][518:512]));
          check(gw_data == rows[row_next][511:0],
                $sformatf("capture %0d row %0d: data %h, expected %h", capture_index,
                          rows[row_next][518:512], gw_data, rows[row_next][511:0]));
          check(gw_snapshot == snapshot, $sformatf("capture %0d: snapshot", capture_index));
          check(cap_active, $sformatf("capture %0d: write while not active", capture_index));
          check(done_seen == 0, $sformatf("capture %0d: write after the end", capture_index));
        end
        row_next++;
        rows_seen++;
        last_write_edge = cycle;
      end
      write_before = gw_valid;

      if (cap_done) begin
        done_seen++;
        done_missed = cap_missed;
        done_noise  = cap_noise_log;
      end
    end
    cycle++;
  end

  // ---------------------------------------------------------------------------
  // Captures in turn
  // ---------------------------------------------------------------------------
  initial begin
    int line_next;
    int log2_errors;
    int writes_total;
    int latency_checked;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "+vectors=FOLDER must name the folder that estimator_vectors.py wrote");
    end
    $readmemh({vectors, "/sizes.hex"}, sizes);
    $readmemh({vectors, "/captures.hex"}, captures, 0, int'(sizes[0]) - 1);
    $readmemh({vectors, "/beats.hex"}, beats, 0, int'(sizes[1]) - 1);
    if (sizes[2] != 0) begin
      $readmemh({vectors, "/rows.hex"}, rows, 0, int'(sizes[2]) - 1);
    end
    $readmemh({vectors, "/log2.hex"}, log2_expected);

    passed          = 0;
    failed          = 0;
    cycle           = 0;
    bus_seen        = 0;
    write_before    = 1'b0;
    row_next        = 0;
    row_end         = 0;
    last_line       = -1;
    line_next       = 0;
    writes_total    = 0;
    latency_checked = 0;
    capture_index   = -1;
    snapshot        = 1'b0;

    rst         = 1'b1;
    cap_valid   = 1'b0;
    cap_new     = 1'b0;
    cap_allowed = 1'b0;
    cap_desc    = '0;
    drive_idle();

    // LOG2, every input
    log2_errors = 0;
    for (int x = 0; x < 65536; x++) begin
      log2_in = 16'(x);
      #1;
      if (log2_out != log2_expected[x]) begin
        log2_errors++;
      end
    end
    check(log2_errors == 0, $sformatf("LOG2: %0d of 65536 inputs differ", log2_errors));

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    for (int k = 0; k < int'(sizes[0]); k++) begin
      logic [143:0] fields;
      int           head_start;
      int           lines;
      int           expected_rows;
      logic         expected_missed;
      logic [11:0]  expected_noise;
      int           wait_cycles;

      fields          = captures[k];
      head_start      = int'(fields[75:60]);
      lines           = int'(fields[59:44]);
      expected_missed = fields[24];
      expected_noise  = fields[19:8];
      expected_rows   = int'(fields[7:0]);

      capture_index = k;
      rows_seen     = 0;
      done_seen     = 0;
      row_end       = row_next + expected_rows;
      last_line     = fields[43:28] == 16'hFFFF ? -1 : line_next + int'(fields[43:28]);
      last_beat_edge  = -1;
      last_write_edge = -1;

      // New head of the queue. Line 0 is sampled head_start edges after the
      // edge that samples cap_new, at that same edge when head_start is 0.
      cap_desc    = fields[142:80];
      snapshot    = cap_desc.snapshot;
      cap_valid   = 1'b1;
      cap_allowed = fields[76];
      cap_new     = 1'b1;
      repeat (head_start) begin
        @(negedge clk);
        cap_new = 1'b0;
      end

      for (int n = 0; n < lines; n++) begin
        drive(beats[line_next], line_next);
        line_next++;
        @(negedge clk);
        cap_new = 1'b0;
      end
      drive_idle();

      wait_cycles = 0;
      while (done_seen == 0 && wait_cycles < DONE_TIMEOUT) begin
        @(negedge clk);
        wait_cycles++;
      end
      repeat (4) @(negedge clk);

      check(done_seen == 1, $sformatf("capture %0d: %0d ends", k, done_seen));
      check(done_missed == expected_missed, $sformatf("capture %0d: missed %0d, expected %0d", k,
                                                      done_missed, expected_missed));
      check(rows_seen == expected_rows, $sformatf("capture %0d: %0d rows, expected %0d", k, rows_seen,
                                                  expected_rows));
      if (!expected_missed) begin
        check(done_noise == expected_noise, $sformatf("capture %0d: noise_log %0d, expected %0d", k,
                                                      $signed(done_noise), $signed(expected_noise)));
        check(last_write_edge - last_beat_edge == rlm_pkg::EST_WRITE_LATENCY,
              $sformatf("capture %0d: write latency %0d, stated %0d", k, last_write_edge - last_beat_edge,
                        rlm_pkg::EST_WRITE_LATENCY));
        latency_checked++;
      end
      check(!cap_active, $sformatf("capture %0d: still active after its end", k));
      writes_total += rows_seen;
      row_next = row_end;

      cap_valid = 1'b0;
      repeat (2) @(negedge clk);
    end

    $display("estimator: %0d captures, %0d bus lines, %0d rows written, %0d latencies of %0d cycles",
             sizes[0], line_next, writes_total, latency_checked, rlm_pkg::EST_WRITE_LATENCY);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "estimator unit test failed");
    end
    $finish;
  end

endmodule

Release 1.1, testbench: a valid packet carries no flag while flag_al_missing is set, the cases that
revision 1.1 changes are read from eco/flag_missing/cases, a run may name several tests, and the test
flag_missing checks the header flags and ERR bit 5 (set, W1C, a clear in the cycle of a new event, and
compute reset). Interface specification, revision 1.1.
--- a/tb/redhead_rlm_tb.sv
+++ b/tb/redhead_rlm_tb.sv
@@ -557,10 +557,18 @@
   real         watchdog_ns      = 200000.0;
   bit          lenient_reads    = 0;
 
+  // Cases whose data revision 1.1 changes are read from its own folder
+  function automatic string case_folder(input string name);
+    case (name)
+      "errors", "coreset_configs": return {"eco/flag_missing/cases/", name, "/"};
+      default:                     return {"tests/cases/", name, "/"};
+    endcase
+  endfunction
+
   task automatic load_case(input string name);
     string folder;
     int    words;
-    folder = {"tests/cases/", name, "/"};
+    folder = case_folder(name);
     u_fft.load_file({folder, "beats.hex"});
     for (int i = 0; i < APB_OPS_MAX; i++) apb_ops[i] = {4'hF, 48'd0};
     for (int i = 0; i < WORDS_MAX; i++) expected[i] = {4'hF, 64'd0};
@@ -1560,30 +1568,358 @@
     wait_clk(2000 + random_below(state, 100));
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Header flags and ERR.flag_missing (revision 1.1)
+  // ---------------------------------------------------------------------------
+  // Q_out 0 and Q_in 65535 raise each flag whose level has candidates
+  localparam logic [31:0] THRESH_BOTH_FLAGS = 32'hFFFF_0000;
+  localparam logic [31:0] FLAGCFG_OTHER     = 32'h0000_001C;
+
+  // Release offsets of the collision sweep, in clk edges from the first
+  // edge after the ERR access raises its request. The access acts on the
+  // register at the third edge, and flag_missing is set at the 18th edge
+  // after res_ready is first seen high, so both fall in one cycle at -15.
+  // The setup phase comes five pclk cycles after the sweep step starts, so
+  // that the earliest release still lies ahead.
+  localparam int FLAG_SETUP_CYCLES = 5;
+  localparam int FLAG_SWEEP_FIRST  = -19;
+  localparam int FLAG_SWEEP_LAST   = -11;
+  localparam int FLAG_COLLISION    = -15;
+
+  // Edges are found by count, because the clk and pclk edges lie at
+  // known times but a simulator may round $realtime inside a task.
+  // pclk_rises changes on the falling edge, so a process woken by a rising
+  // edge reads that edge's number without a race.
+  longint pclk_rises = 0;
+
+  always @(negedge pclk)
+    pclk_rises++;
+
+  function automatic longint pclk_edge_ps(input longint number);
+    return PCLK_OFFSET_PS + number * 2 * PCLK_HALF_PS;
+  endfunction
+
+  function automatic ev_desc_t desc_without_level(input logic [7:0] tag, input bit snapshot, input int code);
+    ev_desc_t d;
+    d              = desc_two_symbols(tag, snapshot);
+    d.cand[code]   = 0;
+    d.offset[code] = 0;
+    return d;
+  endfunction
+
+  task automatic err_check(input logic [31:0] expected, input string label);
+    logic [31:0] err;
+    reg_read(ADDR_ERR, err);
+    if (err !== expected)
+      fail($sformatf("%0s: ERR reads %08h, expected %08h", label, err, expected));
+  endtask
+
+  task automatic wait_words(input longint count, input string label);
+    int waited;
+    waited = 0;
+    while (u_res.words < count && waited < 40000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (u_res.words < count)
+      fail($sformatf("%0s: %0d result words, expected %0d", label, u_res.words, count));
+  endtask
+
+  // One flagged level without candidates. Word 0 moves and the rest of the
+  // packet is held back while ERR is read.
+  task automatic flag_level_alone(input logic [7:0] tag, input int code, input packet_t full, input string label);
+    ev_desc_t    d;
+    packet_t     packet;
+    logic [31:0] err;
+    logic [1:0]  release_10;
+    int          index;
+    longint      words;
+
+    d     = desc_without_level(tag, 0, code);
+    index = u_res.packets.size();
+    words = u_res.words;
+    u_res.split_words = 1;
+    u_res.ready_mode  = u_res.READY_SPLIT;
+    push_evaluation(d);
+    wait_words(words + 1, label);
+    reg_read(ADDR_ERR, err);
+    if (err !== ERR_FLAG_MISSING)
+      fail($sformatf("%0s: ERR reads %08h after word 0 moved, expected %08h", label, err, ERR_FLAG_MISSING));
+    u_res.ready_mode = u_res.READY_ALWAYS;
+    wait_packets(index + 1, 20000, label);
+    if (u_res.packets.size() <= index)
+      return;
+
+    packet = u_res.packets[index];
+    check_valid_packet(d, packet, shadow_flagcfg, shadow_thresh, label);
+    release_10 = flags_of_levels(d, packet, shadow_flagcfg, shadow_thresh);
+    if (release_10 == 2'b00)
+      fail($sformatf("%0s: the level left would raise no flag in release 1.0, so nothing is tested", label));
+    for (int a = 0; a < 4; a++)
+      if (d.cand[a] != 0 && packet_word(packet, 1 + a) !== packet_word(full, 1 + a))
+        fail($sformatf("%0s: word %0d is %016h, with all levels %016h", label, 1 + a,
+                       packet_word(packet, 1 + a), packet_word(full, 1 + a)));
+
+    // Writes of the other bits and of the bits above leave it
+    reg_write(ADDR_ERR, ~ERR_FLAG_MISSING);
+    err_check(ERR_FLAG_MISSING, {label, ", after a write of every other bit"});
+    reg_write(ADDR_ERR, ERR_FLAG_MISSING);
+    err_check(32'h0, {label, ", after a write of flag_missing"});
+  endtask
+
+  // Header of an evaluation with every level, flags up and ERR untouched
+  task automatic flag_levels_present(input logic [7:0] tag, output packet_t full);
+    ev_desc_t d;
+    int       index;
+    d     = desc_two_symbols(tag, 0);
+    index = u_res.packets.size();
+    full  = '0;
+    push_evaluation(d);
+    wait_packets(index + 1, 40000, "all levels");
+    if (u_res.packets.size() <= index)
+      return;
+    full = u_res.packets[index];
+    check_valid_packet(d, full, shadow_flagcfg, shadow_thresh, "all levels");
+    if (full[10:9] !== 2'b11)
+      fail($sformatf("all levels: word 0 is %016h without both flags, so nothing is tested", full[63:0]));
+    err_check(32'h0, "all levels");
+  endtask
+
+  // A clearing write of ERR in the cycle that sets flag_missing must keep
+  // the new event. Releasing res_ready lets a blocked packet go and the
+  // flagged evaluation behind it start, which places the event to the clk
+  // edge. Each offset runs once with a read of ERR, which sees events set
+  // before its cycle, and once with a clearing write, which keeps events
+  // from its own cycle on, so at every offset one of the two shows the flag.
+  task automatic flag_collision_sweep();
+    ev_desc_t    filler;
+    ev_desc_t    flagged;
+    bit          seen [int];
+    bit          kept [int];
+    int          step;
+    string       pattern;
+
+    filler  = desc_two_symbols(8'h80, 1);
+    flagged = desc_without_level(8'h81, 1, int'(FLAGCFG_RESET[1:0]));
+    reg_write(ADDR_EV0, ev0_value(filler));
+    reg_write(ADDR_EV1, ev1_value(filler));
+    reg_write(ADDR_EV3, ev3_value(filler));
+
+    for (int offset = FLAG_SWEEP_FIRST; offset <= FLAG_SWEEP_LAST; offset++) begin
+      for (int write = 0; write < 2; write++) begin
+        logic [31:0] rdata;
+        logic [31:0] err;
+        bit          error;
+        int          wait_cycles;
+        int          first;
+        longint      setup_edge;
+        longint      anchor;
+
+        // Three packets fill the result FIFO and the fourth waits for room
+        first = u_res.packets.size();
+        u_res.ready_mode = u_res.READY_LOW;
+        reg_write(ADDR_EV2, ev2_value(filler));
+        repeat (4) reg_write(ADDR_EV_PUSH, 32'h1);
+        reg_write(ADDR_EV2, ev2_value(flagged));
+        reg_write(ADDR_EV_PUSH, 32'h1);
+
+        @(posedge pclk);
+        setup_edge = pclk_rises + FLAG_SETUP_CYCLES;
+        anchor     = first_edge_after(pclk_edge_ps(setup_edge + 1));
+        fork
+          begin
+            repeat (FLAG_SETUP_CYCLES - 1) @(posedge pclk);
+            u_apb.transfer(write[0], ADDR_ERR, ERR_FLAG_MISSING, rdata, error, wait_cycles);
+            if (error)
+              fail($sformatf("collision sweep: ERR %0s answered PSLVERR", write ? "write" : "read"));
+          end
+          // res_ready rises on the falling edge after the woken edge
+          begin
+            int edges;
+            @(negedge clk);
+            edges = int'(anchor + longint'(offset) - (u_res.cycle + 1));
+            if (edges < 1)
+              fail($sformatf("collision sweep: offset %0d lies before the access", offset));
+            repeat (edges) @(posedge clk);
+            u_res.ready_mode = u_res.READY_ALWAYS;
+          end
+        join
+        wait_packets(first + 5, 4000, "collision sweep");
+        for (int p = first; p < first + 5 && p < u_res.packets.size(); p++)
+          check_invalid(u_res.packets[p], evaluations[p - first + evaluations.size() - 5].desc,
+                        $sformatf("collision sweep offset %0d packet %0d", offset, p - first));
+
+        if (write) begin
+          reg_read(ADDR_ERR, err);
+          kept[offset] = err[5];
+        end else begin
+          seen[offset] = rdata[5];
+          if ((rdata & ~ERR_FLAG_MISSING) !== 32'h0)
+            fail($sformatf("collision sweep: ERR reads %08h", rdata));
+          reg_read(ADDR_ERR, err);
+        end
+        if (err !== (write ? err & ERR_FLAG_MISSING : ERR_FLAG_MISSING))
+          fail($sformatf("collision sweep offset %0d: ERR reads %08h after the flagged packet", offset, err));
+        reg_write(ADDR_ERR, ERR_FLAG_MISSING);
+        err_check(32'h0, "collision sweep, after a write of flag_missing");
+      end
+    end
+
+    // Reads see the event up to one offset; writes keep it from there on
+    step    = FLAG_SWEEP_LAST + 1;
+    pattern = "";
+    for (int offset = FLAG_SWEEP_LAST; offset >= FLAG_SWEEP_FIRST; offset--)
+      if (!seen[offset])
+        step = offset;
+    for (int offset = FLAG_SWEEP_FIRST; offset <= FLAG_SWEEP_LAST; offset++)
+      pattern = {pattern, $sformatf(" %0d:%0d%0d", offset, seen[offset], kept[offset])};
+    note($sformatf("collision sweep, offset:read write%0s; read first misses the event at %0d", pattern, step));
+    for (int offset = FLAG_SWEEP_FIRST; offset <= FLAG_SWEEP_LAST; offset++) begin
+      if (seen[offset] !== (offset < FLAG_COLLISION))
+        fail($sformatf("collision sweep offset %0d: a read %0s the event, expected the step at %0d", offset,
+                       seen[offset] ? "saw" : "missed", FLAG_COLLISION));
+      if (kept[offset] !== (offset >= FLAG_COLLISION))
+        fail($sformatf("collision sweep offset %0d: a clearing write %0s the event%0s", offset,
+                       kept[offset] ? "kept" : "lost",
+                       offset == FLAG_COLLISION ? " set in its own cycle" : ""));
+    end
+  endtask
+
+  // The flag before a compute reset, and the first ERR read served after it
+  task automatic flag_compute_reset();
+    ev_desc_t    flagged;
+    logic [31:0] rdata;
+    bit          error;
+    int          wait_cycles;
+    int          refused;
+    int          index;
+
+    flagged = desc_without_level(8'h90, 1, int'(FLAGCFG_RESET[3:2]));
+    index   = u_res.packets.size();
+    push_evaluation(flagged);
+    wait_packets(index + 1, 4000, "flag before the compute reset");
+    err_check(ERR_FLAG_MISSING, "before the compute reset");
+
+    clk_reset(6);
+    refused = 0;
+    error   = 1'b1;
+    while (error && refused < 40) begin
+      u_apb.transfer(1'b0, ADDR_ERR, '0, rdata, error, wait_cycles);
+      if (error)
+        refused++;
+    end
+    note($sformatf("first ERR read served after the compute reset: %08h, after %0d refused", rdata, refused));
+    if (error)
+      fail("ERR read still refused 40 transfers after the compute reset");
+    else if (rdata !== 32'h0)
+      fail($sformatf("first ERR read served after the compute reset: %08h, expected 0", rdata));
+    clear_jobs();
+  endtask
+
+  task automatic test_flag_missing();
+    packet_t full;
+
+    initial_reset();
+    start_frames(64'h5EED_0007 ^ 64'(seed));
+    load_table(64'h7AB22 ^ 64'(seed));
+    clear_jobs();
+    reg_write(ADDR_THRESH, THRESH_BOTH_FLAGS);
+    wait_occasion(3, 0);
+    push_capture(occasion_capture(0, 0, 4));
+
+    // Reset FLAGCFG, then in-sync at 16 and out-of-sync at 2 on granularity 1
+    flag_levels_present(8'h70, full);
+    flag_level_alone(8'h71, int'(shadow_flagcfg[1:0]), full, "out-of-sync level missing");
+    flag_level_alone(8'h72, int'(shadow_flagcfg[3:2]), full, "in-sync level missing");
+    reg_write(ADDR_FLAGCFG, FLAGCFG_OTHER);
+    flag_levels_present(8'h73, full);
+    flag_level_alone(8'h74, int'(shadow_flagcfg[1:0]), full, "out-of-sync level 2 missing");
+    flag_level_alone(8'h75, int'(shadow_flagcfg[3:2]), full, "in-sync level 16 missing");
+    reg_write(ADDR_FLAGCFG, FLAGCFG_RESET);
+    reg_write(ADDR_THRESH, THRESH_RESET);
+
+    // Invalid evaluations on snapshot 1, which was never captured
+    flag_collision_sweep();
+    flag_compute_reset();
+  endtask
+
   // ===========================================================================
   // Run control
   // ===========================================================================
+  // Simulated time limits, about three times the longest run seen
+  function automatic real watchdog_of(input string name);
+    case (name)
+      "workload", "regs", "errors": return 100000.0;
+      "coreset_configs":            return 150000.0;
+      "passthrough", "xcheck",
+      "snapshot_status":            return 60000.0;
+      "reset_clk", "reset_pclk":    return 80000.0;
+      "short_reset":                return 100000.0;
+      "flag_missing":               return 80000.0;
+      default:                      return 200000.0;
+    endcase
+  endfunction
+
+  // +test= names one test, or several joined by commas that run in turn
+  string tests [$];
+
+  function automatic void split_tests(input string list);
+    int start;
+    start = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        tests.push_back(list.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+  endfunction
+
+  // Both resets again before a further test of the run, as at time zero
+  task automatic restart();
+    @(negedge clk);
+    rst_n = 1'b0;
+    @(negedge pclk);
+    presetn = 1'b0;
+    u_fft.mode       = u_fft.MODE_IDLE;
+    u_res.ready_mode = u_res.READY_ALWAYS;
+    clear_jobs();
+  endtask
+
+  task automatic run_test(input string name);
+    test_name = name;
+    case (name)
+      "workload":        test_workload();
+      "passthrough":     test_passthrough();
+      "regs":            test_case_only("regs");
+      "errors":          test_case_only("errors");
+      "coreset_configs": test_case_only("coreset_configs");
+      "reset_clk":       test_reset_clk();
+      "reset_pclk":      test_reset_pclk();
+      "short_reset":     test_short_reset();
+      "backpressure":    test_backpressure();
+      "snapshot_order":  test_snapshot_order();
+      "snapshot_status": test_snapshot_status();
+      "xcheck":          test_xcheck();
+      "flag_missing":    test_flag_missing();
+      default:           fail($sformatf("unknown test %0s", name));
+    endcase
+  endtask
+
   initial begin : main
     if (!$value$plusargs("test=%s", test))
       test = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     test_name = test;
+    split_tests(test);
     u_fft.random_state = mix64(64'(seed) ^ 64'hF0F0);
     u_res.random_state = mix64(64'(seed) ^ 64'h0F0F);
     clear_jobs();
     wait (clock_ready);
 
-    // Simulated time limits, about three times the longest run seen
-    case (test)
-      "workload", "regs", "errors": watchdog_ns = 100000.0;
-      "coreset_configs":            watchdog_ns = 150000.0;
-      "passthrough", "xcheck",
-      "snapshot_status":            watchdog_ns = 60000.0;
-      "reset_clk", "reset_pclk":    watchdog_ns = 80000.0;
-      "short_reset":                watchdog_ns = 100000.0;
-      default:                      watchdog_ns = 200000.0;
-    endcase
+    watchdog_ns = 0.0;
+    foreach (tests[i])
+      watchdog_ns += watchdog_of(tests[i]);
     fork
       begin : watchdog
         while ($realtime < watchdog_ns)
@@ -1601,21 +1937,12 @@
       end
     join_none
 
-    case (test)
-      "workload":        test_workload();
-      "passthrough":     test_passthrough();
-      "regs":            test_case_only("regs");
-      "errors":          test_case_only("errors");
-      "coreset_configs": test_case_only("coreset_configs");
-      "reset_clk":       test_reset_clk();
-      "reset_pclk":      test_reset_pclk();
-      "short_reset":     test_short_reset();
-      "backpressure":    test_backpressure();
-      "snapshot_order":  test_snapshot_order();
-      "snapshot_status": test_snapshot_status();
-      "xcheck":          test_xcheck();
-      default:           fail($sformatf("unknown test %0s", test));
-    endcase
+    foreach (tests[i]) begin
+      if (i > 0)
+        restart();
+      run_test(tests[i]);
+    end
+    test_name = test;
 
     finish_run();
   end
--- a/tb/rlm_tb_pkg.sv
+++ b/tb/rlm_tb_pkg.sv
@@ -39,6 +39,7 @@
   localparam logic [31:0] ERR_CAP_PARAM = 32'h04;
   localparam logic [31:0] ERR_EV_PARAM  = 32'h08;
   localparam logic [31:0] ERR_MISSED    = 32'h10;
+  localparam logic [31:0] ERR_FLAG_MISSING = 32'h20;
 
   // ---------------------------------------------------------------------------
   // Sizes
@@ -223,14 +224,10 @@
     return packet;
   endfunction
 
-  // Checks a valid packet against its descriptor: header fields, the flags
-  // recomputed from its own worst BLERs, zero words for empty levels, and
-  // mean never above worst.
-  function automatic void check_valid_packet(input ev_desc_t d, input packet_t packet,
-                                             input logic [31:0] flagcfg, input logic [31:0] thresh,
-                                             input string label);
-    logic [63:0] word0;
-    logic [63:0] expected;
+  // {out_of_sync, in_sync} from a packet's own worst BLERs, each where its
+  // level has candidates, as release 1.0 sets them
+  function automatic logic [1:0] flags_of_levels(input ev_desc_t d, input packet_t packet,
+                                                 input logic [31:0] flagcfg, input logic [31:0] thresh);
     logic [1:0]  oos_al;
     logic [1:0]  is_al;
     bit          gran;
@@ -238,21 +235,30 @@
     logic [63:0] word_is;
     logic [15:0] worst_oos;
     logic [15:0] worst_is;
-    bit          in_sync;
-    bit          out_of_sync;
-    word0  = packet_word(packet, 0);
-    oos_al = flagcfg[1:0];
-    is_al  = flagcfg[3:2];
-    gran   = flagcfg[4];
+    oos_al    = flagcfg[1:0];
+    is_al     = flagcfg[3:2];
+    gran      = flagcfg[4];
     word_oos  = packet_word(packet, 1 + int'(oos_al));
     word_is   = packet_word(packet, 1 + int'(is_al));
     worst_oos = gran ? word_oos[47:32] : word_oos[15:0];
     worst_is  = gran ? word_is[47:32] : word_is[15:0];
-    out_of_sync = (d.cand[oos_al] != 0) && (worst_oos > thresh[15:0]);
-    in_sync     = (d.cand[is_al] != 0) && (worst_is < thresh[31:16]);
+    return {(d.cand[oos_al] != 0) && (worst_oos > thresh[15:0]),
+            (d.cand[is_al] != 0) && (worst_is < thresh[31:16])};
+  endfunction
+
+  // Checks a valid packet against its descriptor: header fields, the flags
+  // recomputed from its own worst BLERs, zero words for empty levels, and
+  // mean never above worst. From revision 1.1 both flags are 0 while
+  // flag_al_missing is set.
+  function automatic void check_valid_packet(input ev_desc_t d, input packet_t packet,
+                                             input logic [31:0] flagcfg, input logic [31:0] thresh,
+                                             input string label);
+    logic [63:0] word0;
+    logic [63:0] expected;
+    word0    = packet_word(packet, 0);
     expected = header_of(d, flagcfg, 1'b0);
-    expected[9]  = in_sync;
-    expected[10] = out_of_sync;
+    if (!expected[12])
+      expected[10:9] = flags_of_levels(d, packet, flagcfg, thresh);
     if (word0 !== expected)
       fail($sformatf("%0s: word 0 is %016h, expected %016h", label, word0, expected));
     for (int a = 0; a < 4; a++) begin

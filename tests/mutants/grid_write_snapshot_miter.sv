// =============================================================================
// grid_write_snapshot_miter.sv    Job control and estimator against mutant
// =============================================================================

module grid_write_snapshot_miter (
  input         clk,
  input         free_rst,
  input         s1_valid,
  input         s1_sos,
  input [3:0]   s1_symbol,
  input [6:0]   s1_slot,
  input [2:0]   s1_carrier,
  input [511:0] s1_data,
  input         cap_push,
  input [62:0]  cap_push_desc,
  input         ev_push,
  input [69:0]  ev_push_desc,
  input         res_space,
  input         ev_done
);

  // Start-up reset
  reg [1:0] started = 2'd0;

  always @(posedge clk)
    if (!started[1])
      started <= started + 2'd1;

  wire rst = free_rst | !started[1];

  // Functional mode. With scan_en high every queue entry gate opens, so that
  // the head capture follows the push descriptor.
  wire scan_en = 1'b0;

  // Both copies
  wire [2:0]   original_cap_level, mutated_cap_level;
  wire [3:0]   original_ev_level, mutated_ev_level;
  wire         original_cap_active, mutated_cap_active;
  wire         original_ev_start, mutated_ev_start;
  wire [69:0]  original_ev_desc, mutated_ev_desc;
  wire         original_ev_invalid, mutated_ev_invalid;
  wire         original_ev_active, mutated_ev_active;
  wire [11:0]  original_ev_noise_log, mutated_ev_noise_log;
  wire [1:0]   original_snap_valid, mutated_snap_valid;
  wire [11:0]  original_noise_log0, mutated_noise_log0;
  wire [11:0]  original_noise_log1, mutated_noise_log1;
  wire         original_missed_event, mutated_missed_event;
  wire         original_gw_valid, mutated_gw_valid;
  wire         original_gw_snapshot, mutated_gw_snapshot;
  wire [6:0]   original_gw_row, mutated_gw_row;
  wire [511:0] original_gw_data, mutated_gw_data;

  capture_unit_original original (
    .clk (clk), .rst (rst), .scan_en (scan_en),
    .s1_valid (s1_valid), .s1_sos (s1_sos), .s1_symbol (s1_symbol),
    .s1_slot (s1_slot), .s1_carrier (s1_carrier), .s1_data (s1_data),
    .cap_push (cap_push), .cap_push_desc (cap_push_desc),
    .ev_push (ev_push), .ev_push_desc (ev_push_desc),
    .res_space (res_space), .ev_done (ev_done),
    .cap_level (original_cap_level), .ev_level (original_ev_level),
    .cap_active (original_cap_active), .ev_start (original_ev_start),
    .ev_desc (original_ev_desc), .ev_invalid (original_ev_invalid),
    .ev_active (original_ev_active), .ev_noise_log (original_ev_noise_log),
    .snap_valid (original_snap_valid), .noise_log0 (original_noise_log0),
    .noise_log1 (original_noise_log1), .missed_event (original_missed_event),
    .gw_valid (original_gw_valid), .gw_snapshot (original_gw_snapshot),
    .gw_row (original_gw_row), .gw_data (original_gw_data)
  );

  capture_unit_mutated mutated (
    .clk (clk), .rst (rst), .scan_en (scan_en),
    .s1_valid (s1_valid), .s1_sos (s1_sos), .s1_symbol (s1_symbol),
    .s1_slot (s1_slot), .s1_carrier (s1_carrier), .s1_data (s1_data),
    .cap_push (cap_push), .cap_push_desc (cap_push_desc),
    .ev_push (ev_push), .ev_push_desc (ev_push_desc),
    .res_space (res_space), .ev_done (ev_done),
    .cap_level (mutated_cap_level), .ev_level (mutated_ev_level),
    .cap_active (mutated_cap_active), .ev_start (mutated_ev_start),
    .ev_desc (mutated_ev_desc), .ev_invalid (mutated_ev_invalid),
    .ev_active (mutated_ev_active), .ev_noise_log (mutated_ev_noise_log),
    .snap_valid (mutated_snap_valid), .noise_log0 (mutated_noise_log0),
    .noise_log1 (mutated_noise_log1), .missed_event (mutated_missed_event),
    .gw_valid (mutated_gw_valid), .gw_snapshot (mutated_gw_snapshot),
    .gw_row (mutated_gw_row), .gw_data (mutated_gw_data)
  );

  // Proved of the register block in the regs task. A push into a full
  // queue would rewrite the head capture while it writes the grid.
  always @* begin
    if (cap_push)
      assume (original_cap_level != 3'd4);
  end

  // Outputs. The grid reads the snapshot only together with gw_valid.
  always @* begin
    if (started[1]) begin
      assert (original_cap_level == mutated_cap_level);
      assert (original_ev_level == mutated_ev_level);
      assert (original_cap_active == mutated_cap_active);
      assert (original_ev_start == mutated_ev_start);
      assert (original_ev_desc == mutated_ev_desc);
      assert (original_ev_invalid == mutated_ev_invalid);
      assert (original_ev_active == mutated_ev_active);
      assert (original_ev_noise_log == mutated_ev_noise_log);
      assert (original_snap_valid == mutated_snap_valid);
      assert (original_noise_log0 == mutated_noise_log0);
      assert (original_noise_log1 == mutated_noise_log1);
      assert (original_missed_event == mutated_missed_event);
      assert (original_gw_valid == mutated_gw_valid);
      assert (original_gw_row == mutated_gw_row);
      assert (original_gw_data == mutated_gw_data);
      if (original_gw_valid)
        assert (original_gw_snapshot == mutated_gw_snapshot);
    end
  end

endmodule

// =============================================================================
// capture_queue_valid_miter.sv    One cycle of both copies from one state
// =============================================================================

module capture_queue_valid_miter (
  input         clk,
  input         rst,
  input         scan_en,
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
  input         ev_done,
  input         armed
);

  // Every present-state bit not named here is a free input shared by both
  // copies
  wire       differ;
  wire [2:0] cap_level;

  capture_unit_step step (
    .in_clk (clk), .in_rst (rst), .in_scan_en (scan_en),
    .in_s1_valid (s1_valid), .in_s1_sos (s1_sos), .in_s1_symbol (s1_symbol),
    .in_s1_slot (s1_slot), .in_s1_carrier (s1_carrier), .in_s1_data (s1_data),
    .in_cap_push (cap_push), .in_cap_push_desc (cap_push_desc),
    .in_ev_push (ev_push), .in_ev_push_desc (ev_push_desc),
    .in_res_space (res_space), .in_ev_done (ev_done),
    .\in_u_est.armed.q (armed),
    .trigger (differ),
    .gold_cap_level (cap_level)
  );

  // Proved of the original copy in the armed task. The queue level is the
  // capture count.
  always @* begin
    if (armed)
      assume (cap_level != 3'd0);
  end

  always @*
    assert (!differ);

endmodule

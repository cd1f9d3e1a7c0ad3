// =============================================================================
// capture_unit.sv    Job control with the estimator
// =============================================================================

module capture_unit
  import rlm_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         s1_valid,
  input  logic         s1_sos,
  input  logic [3:0]   s1_symbol,
  input  logic [6:0]   s1_slot,
  input  logic [2:0]   s1_carrier,
  input  logic [511:0] s1_data,

  input  logic         cap_push,
  input  cap_desc_t    cap_push_desc,
  input  logic         ev_push,
  input  ev_desc_t     ev_push_desc,
  input  logic         res_space,
  input  logic         ev_done,

  output logic [2:0]   cap_level,
  output logic [3:0]   ev_level,
  output logic         cap_active,
  output logic         ev_start,
  output ev_desc_t     ev_desc,
  output logic         ev_invalid,
  output logic         ev_active,
  output logic [11:0]  ev_noise_log,
  output logic [1:0]   snap_valid,
  output logic [11:0]  noise_log0,
  output logic [11:0]  noise_log1,
  output logic         missed_event,

  output logic         gw_valid,
  output logic         gw_snapshot,
  output logic [6:0]   gw_row,
  output logic [511:0] gw_data
);

  logic        cap_valid;
  logic        cap_new;
  cap_desc_t   cap_desc;
  logic        cap_allowed;
  logic        cap_done;
  logic        cap_missed;
  logic [11:0] cap_noise_log;

  rlm_estimator u_est (
    .clk (clk), .rst (rst), .scan_en (scan_en),
    .s1_valid (s1_valid), .s1_sos (s1_sos), .s1_symbol (s1_symbol),
    .s1_slot (s1_slot), .s1_carrier (s1_carrier), .s1_data (s1_data),
    .cap_valid (cap_valid), .cap_new (cap_new), .cap_desc (cap_desc),
    .cap_allowed (cap_allowed), .cap_done (cap_done), .cap_missed (cap_missed),
    .cap_noise_log (cap_noise_log), .cap_active (cap_active),
    .gw_valid (gw_valid), .gw_snapshot (gw_snapshot), .gw_row (gw_row), .gw_data (gw_data)
  );

  rlm_job_ctrl u_jobs (
    .clk (clk), .rst (rst), .scan_en (scan_en),
    .cap_push (cap_push), .cap_push_desc (cap_push_desc),
    .ev_push (ev_push), .ev_push_desc (ev_push_desc),
    .cap_level (cap_level), .ev_level (ev_level),
    .cap_valid (cap_valid), .cap_new (cap_new), .cap_desc (cap_desc),
    .cap_allowed (cap_allowed), .cap_done (cap_done), .cap_missed (cap_missed),
    .cap_noise_log (cap_noise_log), .cap_active (cap_active),
    .res_space (res_space), .ev_start (ev_start), .ev_desc (ev_desc),
    .ev_invalid (ev_invalid), .ev_active (ev_active), .ev_noise_log (ev_noise_log),
    .ev_done (ev_done), .snap_valid (snap_valid),
    .noise_log0 (noise_log0), .noise_log1 (noise_log1), .missed_event (missed_event)
  );

endmodule

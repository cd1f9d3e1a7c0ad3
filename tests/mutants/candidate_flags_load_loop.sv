// =============================================================================
// candidate_flags_load_loop.sv    Job control, candidate engine and result FIFO
// =============================================================================

module candidate_flags_load_loop
  import rlm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        cap_push,
  input  cap_desc_t   cap_push_desc,
  input  logic        ev_push,
  input  ev_desc_t    ev_push_desc,
  input  logic        cap_done,
  input  logic        cap_missed,
  input  logic [11:0] cap_noise_log,
  input  logic        cap_active,

  input  logic        acc_done,
  input  logic [16:0] rd_sum0,
  input  logic [16:0] rd_sum1,
  input  logic [1:0]  oos_al,
  input  logic [1:0]  is_al,
  input  logic        flag_gran,
  input  logic [15:0] q_out,
  input  logic [15:0] q_in,
  input  logic [31:0] tb_rdata,
  input  logic        res_ready,

  output logic        ev_start,
  output logic        res_push,
  output logic        res_space
);

  logic        cap_valid;
  logic        cap_new;
  cap_desc_t   cap_desc;
  logic        cap_allowed;
  logic [2:0]  cap_level;
  logic [3:0]  ev_level;
  ev_desc_t    ev_desc;
  logic        ev_invalid;
  logic        ev_active;
  logic [11:0] ev_noise_log;
  logic        ev_done;
  logic [1:0]  snap_valid;
  logic [11:0] noise_log0;
  logic [11:0] noise_log1;
  logic        missed_event;

  logic [5:0]  rd_cce;
  logic        tb_req;
  logic [7:0]  tb_addr;
  logic [63:0] res_word;
  logic        res_word_last;
  logic        flag_missing_set;

  logic        res_valid;
  logic [63:0] res_data;
  logic        res_last;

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

  rlm_candidate u_cand (
    .clk (clk), .rst (rst), .scan_en (scan_en),
    .ev_start (ev_start), .ev_desc (ev_desc), .ev_invalid (ev_invalid), .acc_done (acc_done),
    .rd_cce (rd_cce), .rd_sum0 (rd_sum0), .rd_sum1 (rd_sum1),
    .oos_al (oos_al), .is_al (is_al), .flag_gran (flag_gran), .q_out (q_out), .q_in (q_in),
    .tb_req (tb_req), .tb_addr (tb_addr), .tb_rdata (tb_rdata),
    .res_push (res_push), .res_word (res_word), .res_word_last (res_word_last),
    .res_space (res_space), .ev_done (ev_done), .flag_missing_set (flag_missing_set)
  );

  rlm_result_out u_result (
    .clk (clk), .rst (rst), .scan_en (scan_en),
    .push (res_push), .word (res_word), .last (res_word_last), .space (res_space),
    .res_valid (res_valid), .res_ready (res_ready), .res_data (res_data), .res_last (res_last)
  );

endmodule

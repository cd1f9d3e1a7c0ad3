// =============================================================================
// candidate_flags_load_space.sv    Result FIFO has room until the header push
// =============================================================================

module candidate_flags_load_space (
  input        clk,
  input        free_rst,
  input        cap_push,
  input [62:0] cap_push_desc,
  input        ev_push,
  input [69:0] ev_push_desc,
  input        cap_done,
  input        cap_missed,
  input [11:0] cap_noise_log,
  input        cap_active,
  input        acc_done,
  input [16:0] rd_sum0,
  input [16:0] rd_sum1,
  input [1:0]  oos_al,
  input [1:0]  is_al,
  input        flag_gran,
  input [15:0] q_out,
  input [15:0] q_in,
  input [31:0] tb_rdata,
  input        res_ready
);

  // Start-up reset
  reg [1:0] started = 2'd0;

  always @(posedge clk)
    if (!started[1])
      started <= started + 2'd1;

  wire rst = free_rst | !started[1];

  // Functional mode, as in the engine task
  wire scan_en = 1'b0;

  wire ev_start;
  wire res_push;
  wire res_space;

  // The copy with the patch, so that a patch outside the candidate engine
  // is judged here as well
  candidate_flags_load_loop_mutated loop (
    .clk (clk), .rst (rst), .scan_en (scan_en),
    .cap_push (cap_push), .cap_push_desc (cap_push_desc),
    .ev_push (ev_push), .ev_push_desc (ev_push_desc),
    .cap_done (cap_done), .cap_missed (cap_missed),
    .cap_noise_log (cap_noise_log), .cap_active (cap_active),
    .acc_done (acc_done), .rd_sum0 (rd_sum0), .rd_sum1 (rd_sum1),
    .oos_al (oos_al), .is_al (is_al), .flag_gran (flag_gran), .q_out (q_out), .q_in (q_in),
    .tb_rdata (tb_rdata), .res_ready (res_ready),
    .ev_start (ev_start), .res_push (res_push), .res_space (res_space)
  );

  // From an evaluation start to the next push
  reg packet_due = 1'b0;

  always @(posedge clk)
    if (rst)
      packet_due <= 1'b0;
    else if (ev_start)
      packet_due <= 1'b1;
    else if (res_push)
      packet_due <= 1'b0;

  always @* begin
    if (started[1] && packet_due)
      assert (res_space);
  end

endmodule

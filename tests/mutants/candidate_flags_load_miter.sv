// =============================================================================
// candidate_flags_load_miter.sv    Candidate engine against its mutant
// =============================================================================

module candidate_flags_load_miter (
  input        clk,
  input        free_rst,
  input        ev_start,
  input [69:0] ev_desc,
  input        ev_invalid,
  input        acc_done,
  input [16:0] rd_sum0,
  input [16:0] rd_sum1,
  input [1:0]  oos_al,
  input [1:0]  is_al,
  input        flag_gran,
  input [15:0] q_out,
  input [15:0] q_in,
  input [31:0] tb_rdata,
  input        res_space
);

  // Start-up reset
  reg [1:0] started = 2'd0;

  always @(posedge clk)
    if (!started[1])
      started <= started + 2'd1;

  wire rst = free_rst | !started[1];

  // Functional mode, as in the space task
  wire scan_en = 1'b0;

  // Both copies
  wire [5:0]  original_rd_cce, mutated_rd_cce;
  wire        original_tb_req, mutated_tb_req;
  wire [7:0]  original_tb_addr, mutated_tb_addr;
  wire        original_res_push, mutated_res_push;
  wire [63:0] original_res_word, mutated_res_word;
  wire        original_res_word_last, mutated_res_word_last;
  wire        original_ev_done, mutated_ev_done;
  wire        original_missing_set, mutated_missing_set;

  rlm_candidate_original original (
    .clk (clk), .rst (rst), .scan_en (scan_en),
    .ev_start (ev_start), .ev_desc (ev_desc), .ev_invalid (ev_invalid), .acc_done (acc_done),
    .rd_cce (original_rd_cce), .rd_sum0 (rd_sum0), .rd_sum1 (rd_sum1),
    .oos_al (oos_al), .is_al (is_al), .flag_gran (flag_gran), .q_out (q_out), .q_in (q_in),
    .tb_req (original_tb_req), .tb_addr (original_tb_addr), .tb_rdata (tb_rdata),
    .res_push (original_res_push), .res_word (original_res_word),
    .res_word_last (original_res_word_last), .res_space (res_space), .ev_done (original_ev_done),
    .flag_missing_set (original_missing_set)
  );

  rlm_candidate_mutated mutated (
    .clk (clk), .rst (rst), .scan_en (scan_en),
    .ev_start (ev_start), .ev_desc (ev_desc), .ev_invalid (ev_invalid), .acc_done (acc_done),
    .rd_cce (mutated_rd_cce), .rd_sum0 (rd_sum0), .rd_sum1 (rd_sum1),
    .oos_al (oos_al), .is_al (is_al), .flag_gran (flag_gran), .q_out (q_out), .q_in (q_in),
    .tb_req (mutated_tb_req), .tb_addr (mutated_tb_addr), .tb_rdata (tb_rdata),
    .res_push (mutated_res_push), .res_word (mutated_res_word),
    .res_word_last (mutated_res_word_last), .res_space (res_space), .ev_done (mutated_ev_done),
    .flag_missing_set (mutated_missing_set)
  );

  // From an evaluation start to the next push
  reg packet_due = 1'b0;

  always @(posedge clk)
    if (rst)
      packet_due <= 1'b0;
    else if (ev_start)
      packet_due <= 1'b1;
    else if (original_res_push)
      packet_due <= 1'b0;

  // Proved of the job control and result FIFO in the space task
  always @* begin
    if (packet_due)
      assume (res_space);
  end

  // Outputs. The result word and its last flag are compared in the cycles
  // that push them, because the result FIFO takes them in no other cycle, as
  // the buffer task of the word select proof shows.
  always @* begin
    if (started[1]) begin
      assert (original_rd_cce == mutated_rd_cce);
      assert (original_tb_req == mutated_tb_req);
      assert (original_tb_addr == mutated_tb_addr);
      assert (original_res_push == mutated_res_push);
      assert (original_ev_done == mutated_ev_done);
      assert (original_missing_set == mutated_missing_set);
      if (original_res_push) begin
        assert (original_res_word == mutated_res_word);
        assert (original_res_word_last == mutated_res_word_last);
      end
    end
  end

endmodule

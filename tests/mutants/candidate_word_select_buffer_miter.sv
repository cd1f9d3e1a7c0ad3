// =============================================================================
// candidate_word_select_buffer_miter.sv    Result buffer ignores idle words
// =============================================================================

module candidate_word_select_buffer_miter (
  input        clk,
  input        free_rst,
  input        push,
  input [63:0] word,
  input        last,
  input [63:0] idle_word,
  input        idle_last,
  input        res_ready
);

  // Start-up reset
  reg [1:0] started = 2'd0;

  always @(posedge clk)
    if (!started[1])
      started <= started + 2'd1;

  wire rst = free_rst | !started[1];

  // Functional mode. With scan_en high every entry gate opens, so that the
  // entries then load whatever the word input holds.
  wire scan_en = 1'b0;

  // The second copy sees other word and last values whenever push is low
  wire [63:0] other_word = push ? word : idle_word;
  wire        other_last = push ? last : idle_last;

  wire        original_space, other_space;
  wire        original_valid, other_valid;
  wire [63:0] original_data, other_data;
  wire        original_last, other_last_out;

  rlm_result_out_original original (
    .clk (clk), .rst (rst), .scan_en (scan_en),
    .push (push), .word (word), .last (last), .space (original_space),
    .res_valid (original_valid), .res_ready (res_ready), .res_data (original_data), .res_last (original_last)
  );

  rlm_result_out_mutated other (
    .clk (clk), .rst (rst), .scan_en (scan_en),
    .push (push), .word (other_word), .last (other_last), .space (other_space),
    .res_valid (other_valid), .res_ready (res_ready), .res_data (other_data), .res_last (other_last_out)
  );

  // Outputs. The data and last flag are compared while res_valid is high,
  // because a reset loads every entry from the word input with push low.
  always @* begin
    if (started[1]) begin
      assert (original_space == other_space);
      assert (original_valid == other_valid);
      if (original_valid) begin
        assert (original_data == other_data);
        assert (original_last == other_last_out);
      end
    end
  end

endmodule

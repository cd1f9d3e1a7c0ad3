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
  wire [3:0]  original_write_ptr, other_write_ptr;
  wire [3:0]  original_read_ptr, other_read_ptr;
  wire [3:0]  original_count, other_count;
  wire        original_write_sel, other_write_sel;
  wire        original_read_sel, other_read_sel;
  wire        original_out_valid, other_out_valid;
  wire        original_skid_valid, other_skid_valid;
  wire [64:0] original_out, other_out;
  wire [64:0] original_skid, other_skid;
  wire [64:0] original_entry [0:13];
  wire [64:0] other_entry [0:13];

  rlm_result_out_original original (
    .clk (clk), .rst (rst), .scan_en (scan_en),
    .push (push), .word (word), .last (last), .space (original_space),
    .res_valid (original_valid), .res_ready (res_ready), .res_data (original_data), .res_last (original_last),
    .write_ptr_q (original_write_ptr), .read_ptr_q (original_read_ptr), .count_q (original_count),
    .write_sel_q (original_write_sel), .read_sel_q (original_read_sel),
    .out_valid_q (original_out_valid), .skid_valid_q (original_skid_valid),
    .out_q (original_out), .skid_q (original_skid),
    .\slot[0].data_q (original_entry[0]),
    .\slot[1].data_q (original_entry[1]),
    .\slot[2].data_q (original_entry[2]),
    .\slot[3].data_q (original_entry[3]),
    .\slot[4].data_q (original_entry[4]),
    .\slot[5].data_q (original_entry[5]),
    .\slot[6].data_q (original_entry[6]),
    .\slot[7].data_q (original_entry[7]),
    .\slot[8].data_q (original_entry[8]),
    .\slot[9].data_q (original_entry[9]),
    .\slot[10].data_q (original_entry[10]),
    .\slot[11].data_q (original_entry[11]),
    .\slot[12].data_q (original_entry[12]),
    .\slot[13].data_q (original_entry[13])
  );

  rlm_result_out_mutated other (
    .clk (clk), .rst (rst), .scan_en (scan_en),
    .push (push), .word (other_word), .last (other_last), .space (other_space),
    .res_valid (other_valid), .res_ready (res_ready), .res_data (other_data), .res_last (other_last_out),
    .write_ptr_q (other_write_ptr), .read_ptr_q (other_read_ptr), .count_q (other_count),
    .write_sel_q (other_write_sel), .read_sel_q (other_read_sel),
    .out_valid_q (other_out_valid), .skid_valid_q (other_skid_valid),
    .out_q (other_out), .skid_q (other_skid),
    .\slot[0].data_q (other_entry[0]),
    .\slot[1].data_q (other_entry[1]),
    .\slot[2].data_q (other_entry[2]),
    .\slot[3].data_q (other_entry[3]),
    .\slot[4].data_q (other_entry[4]),
    .\slot[5].data_q (other_entry[5]),
    .\slot[6].data_q (other_entry[6]),
    .\slot[7].data_q (other_entry[7]),
    .\slot[8].data_q (other_entry[8]),
    .\slot[9].data_q (other_entry[9]),
    .\slot[10].data_q (other_entry[10]),
    .\slot[11].data_q (other_entry[11]),
    .\slot[12].data_q (other_entry[12]),
    .\slot[13].data_q (other_entry[13])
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

  // Entries written by a push since the last reset
  reg [13:0] written = '0;

  always @(posedge clk)
    if (rst)
      written <= '0;
    else if (push)
      written[original_write_ptr] <= 1'b1;

  // Until every entry has been written the pointers have not wrapped, so
  // the entries from the read pointer up to the write pointer are written.
  wire [13:0] written_below = (14'd1 << original_write_ptr) - 14'd1;

  always @* begin
    if (started[1]) begin
      assert (original_write_ptr == other_write_ptr);
      assert (original_read_ptr == other_read_ptr);
      assert (original_count == other_count);
      assert (original_write_sel == other_write_sel);
      assert (original_read_sel == other_read_sel);
      assert (original_out_valid == other_out_valid);
      assert (original_skid_valid == other_skid_valid);
      assert (original_valid == (original_out_valid | original_skid_valid));
      assert ((original_out_valid ^ original_skid_valid) == (original_write_sel ^ original_read_sel));
      assert (!(original_out_valid ^ original_skid_valid) || (original_read_sel ? original_skid_valid : original_out_valid));
      assert (original_write_ptr < 4'd14);
      assert (original_read_ptr < 4'd14);
      assert (&written || (written == written_below && original_read_ptr <= original_write_ptr
                           && original_count == original_write_ptr - original_read_ptr));
      if (original_out_valid)
        assert (original_out == other_out);
      if (original_skid_valid)
        assert (original_skid == other_skid);
    end
  end

  for (genvar i = 0; i < 14; i++) begin : entry
    always @* begin
      if (started[1] && written[i])
        assert (original_entry[i] == other_entry[i]);
    end
  end

endmodule

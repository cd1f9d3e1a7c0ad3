// =============================================================================
// capture_queue_valid_armed.sv    Armed capture sits in the queue
// =============================================================================

module capture_queue_valid_armed (
  input         clk,
  input         free_rst,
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
  input         ev_done
);

  // Start-up reset
  reg [1:0] started = 2'd0;

  always @(posedge clk)
    if (!started[1])
      started <= started + 2'd1;

  wire rst = free_rst | !started[1];

  wire [2:0] cap_level;
  wire       armed;
  wire [2:0] cap_count;

  capture_unit_original original (
    .clk (clk), .rst (rst), .scan_en (scan_en),
    .s1_valid (s1_valid), .s1_sos (s1_sos), .s1_symbol (s1_symbol),
    .s1_slot (s1_slot), .s1_carrier (s1_carrier), .s1_data (s1_data),
    .cap_push (cap_push), .cap_push_desc (cap_push_desc),
    .ev_push (ev_push), .ev_push_desc (ev_push_desc),
    .res_space (res_space), .ev_done (ev_done),
    .cap_level (cap_level),
    .\u_est.armed (armed), .\u_jobs.cap_count (cap_count)
  );

  // Proved of the register block in the regs task
  always @* begin
    if (cap_push)
      assume (cap_level != 3'd4);
  end

  always @* begin
    if (started[1]) begin
      assert (cap_count <= 3'd4);
      if (armed)
        assert (cap_count != 3'd0);
    end
  end

endmodule

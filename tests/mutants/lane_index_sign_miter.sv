// =============================================================================
// lane_index_sign_miter.sv    SINR lane against its index sign mutant
// =============================================================================

module lane_index_sign_miter (
  input        clk,
  input        free_rst,
  input        scan_en,
  input        in_valid,
  input [63:0] in_word,
  input [11:0] noise_log,
  input [9:0]  lnp0,
  input [9:0]  lnp1
);

  // Start-up reset
  reg [1:0] started = 2'd0;

  always @(posedge clk)
    if (!started[1])
      started <= started + 2'd1;

  wire rst = free_rst | !started[1];

  // Both copies
  wire [9:0]  original_mi0, original_mi1;
  wire [9:0]  mutated_mi0, mutated_mi1;
  wire [12:0] original_valid, mutated_valid;

  rlm_sinr_lane_original original (
    .clk (clk), .rst (rst), .scan_en (scan_en), .in_valid (in_valid), .in_word (in_word),
    .noise_log (noise_log), .lnp0 (lnp0), .lnp1 (lnp1),
    .out_mi0 (original_mi0), .out_mi1 (original_mi1), .valid_q (original_valid)
  );

  rlm_sinr_lane_mutated mutated (
    .clk (clk), .rst (rst), .scan_en (scan_en), .in_valid (in_valid), .in_word (in_word),
    .noise_log (noise_log), .lnp0 (lnp0), .lnp1 (lnp1),
    .out_mi0 (mutated_mi0), .out_mi1 (mutated_mi1), .valid_q (mutated_valid)
  );

  // Outputs, and the valid chain that the induction needs
  always @* begin
    if (started[1]) begin
      assert (original_mi0 == mutated_mi0);
      assert (original_mi1 == mutated_mi1);
      assert (original_valid == mutated_valid);
    end
  end

endmodule

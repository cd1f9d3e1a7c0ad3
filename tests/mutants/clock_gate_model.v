// =============================================================================
// clock_gate_model.v    Clock gate as a load enable for proofs
// =============================================================================

// The loader moves every gated register onto the main clock and takes this
// output as its load enable. It matches the latch-based cell for a
// synchronous design, where the enable is settled before each rising edge.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  assign GCLK = ENA | SE;

endmodule

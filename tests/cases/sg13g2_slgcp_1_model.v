// ============================================================================
// sg13g2_slgcp_1_model.v : behavioural model of the kit's clock gate
// ============================================================================

// Simulation model only. The latch is open while CLK is low, and the gated
// clock is CLK and the latched (GATE | SCE).
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable_latch;

  always @*
    if (!CLK)
      enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

endmodule

// ============================================================================
// jbs_clock_gate.sv : integrated clock gate from the kit
// ============================================================================

module jbs_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The gate also opens during reset. A gated bank then sees clock edges
  // while reset is low, so its reset value never depends on an edge of the
  // reset itself, which a simulation started with reset low would miss.
  logic test_enable;

  assign test_enable = scan_en | ~rst_n;

  sg13g2_slgcp_1 u_gate (
    .GCLK (gated_clk),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (test_enable)
  );

endmodule

// Behavioural model of the scan clock gate, for the project's own simulations only
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable_latched;

  // Transparent while CLK is low, so the enable is held through the high phase
  always @(*)
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule

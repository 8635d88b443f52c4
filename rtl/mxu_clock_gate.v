// =============================================================================
// mxu_clock_gate.v
// Integrated clock gate with test enable
// =============================================================================

module mxu_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  input  wire scan_enable,
  output wire gated_clk
);

  // The functional enable is forced off while shifting, so a gate whose test
  // enable is tied low (macro clocks) stops for the whole shift.
  wire gate_enable = enable & ~scan_enable;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule

// =============================================================================
// mxu_clock_mux.v
// Two-input clock multiplexer from kit cells
// =============================================================================

module mxu_clock_mux (
  input  wire clk0,
  input  wire clk1,
  input  wire select,
  output wire clk_out
);

  wire select_n;

  // The RVT library has no MUX2 cell, so an AO22 with an inverted select is
  // used. The select must only change while both clocks are low.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_clock_and_or (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule

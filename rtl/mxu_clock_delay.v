// =============================================================================
// mxu_clock_delay.v
// One 200 ps test clock delay step
// =============================================================================

module mxu_clock_delay (
  input  wire clk_in,
  output wire clk_out
);

  wire [4:0] stage;

  // The inverter in the middle makes a rising edge cross one buffer pair
  // rising and the other falling, and a falling edge the reverse, so rise and
  // fall steps match and the duty cycle is kept. Synthesis must not remove or
  // resize these cells.
  HB3xp67_ASAP7_75t_R u_delay_cell_0 (.A (clk_in),   .Y (stage[0]));
  HB3xp67_ASAP7_75t_R u_delay_cell_1 (.A (stage[0]), .Y (stage[1]));
  INVx1_ASAP7_75t_R   u_delay_cell_2 (.A (stage[1]), .Y (stage[2]));
  HB3xp67_ASAP7_75t_R u_delay_cell_3 (.A (stage[2]), .Y (stage[3]));
  HB3xp67_ASAP7_75t_R u_delay_cell_4 (.A (stage[3]), .Y (stage[4]));
  INVx1_ASAP7_75t_R   u_delay_cell_5 (.A (stage[4]), .Y (clk_out));

endmodule

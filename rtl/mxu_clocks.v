// =============================================================================
// mxu_clocks.v
// Group clocks, staggered shift clock, scan enables
// =============================================================================

module mxu_clocks (
  input  wire       core_clk,
  input  wire       ctrl_clk,
  input  wire       test_clk,
  input  wire       test_mode,
  input  wire       scan_en,
  output wire [3:0] group_clk,
  output wire       ctrl_group_clk,
  output wire [3:0] scan_enable_group
);

  // ---------------------------------------------------------------------------
  // Test clock delay line
  // ---------------------------------------------------------------------------

  wire [3:0] tap;

  assign tap[0] = test_clk;

  mxu_clock_delay u_delay_1 (.clk_in (tap[0]), .clk_out (tap[1]));
  mxu_clock_delay u_delay_2 (.clk_in (tap[1]), .clk_out (tap[2]));
  mxu_clock_delay u_delay_3 (.clk_in (tap[2]), .clk_out (tap[3]));

  // ---------------------------------------------------------------------------
  // Scan enable retiming
  // ---------------------------------------------------------------------------

  // Each group takes scan_en on the falling edge of its own tap, so the test
  // mux switches while both of its clocks are low. These flops are not scan
  // flops and have no reset. The AND with test_mode comes after the flop, so a
  // random power-up state never reaches the functional clocks.
  reg [3:0] scan_en_retimed;

  always @(negedge tap[0]) scan_en_retimed[0] <= scan_en;
  always @(negedge tap[1]) scan_en_retimed[1] <= scan_en;
  always @(negedge tap[2]) scan_en_retimed[2] <= scan_en;
  always @(negedge tap[3]) scan_en_retimed[3] <= scan_en;

  assign scan_enable_group = scan_en_retimed & {4{test_mode}};

  // ---------------------------------------------------------------------------
  // Clock root multiplexers
  // ---------------------------------------------------------------------------

  // Shift takes the group's own tap, capture takes tap 0 in every group.
  // Group 0 keeps a mux with both inputs on tap 0 so that every group clock
  // sees the same insertion delay.
  wire [3:0] group_test_clk;

  mxu_clock_mux u_test_mux_0 (.clk0 (tap[0]), .clk1 (tap[0]), .select (scan_enable_group[0]), .clk_out (group_test_clk[0]));
  mxu_clock_mux u_test_mux_1 (.clk0 (tap[0]), .clk1 (tap[1]), .select (scan_enable_group[1]), .clk_out (group_test_clk[1]));
  mxu_clock_mux u_test_mux_2 (.clk0 (tap[0]), .clk1 (tap[2]), .select (scan_enable_group[2]), .clk_out (group_test_clk[2]));
  mxu_clock_mux u_test_mux_3 (.clk0 (tap[0]), .clk1 (tap[3]), .select (scan_enable_group[3]), .clk_out (group_test_clk[3]));

  mxu_clock_mux u_func_mux_0 (.clk0 (core_clk), .clk1 (group_test_clk[0]), .select (test_mode), .clk_out (group_clk[0]));
  mxu_clock_mux u_func_mux_1 (.clk0 (core_clk), .clk1 (group_test_clk[1]), .select (test_mode), .clk_out (group_clk[1]));
  mxu_clock_mux u_func_mux_2 (.clk0 (core_clk), .clk1 (group_test_clk[2]), .select (test_mode), .clk_out (group_clk[2]));
  mxu_clock_mux u_func_mux_3 (.clk0 (core_clk), .clk1 (group_test_clk[3]), .select (test_mode), .clk_out (group_clk[3]));

  // Control registers belong to group 3.
  mxu_clock_mux u_ctrl_mux   (.clk0 (ctrl_clk), .clk1 (group_test_clk[3]), .select (test_mode), .clk_out (ctrl_group_clk));

endmodule

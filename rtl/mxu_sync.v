// =============================================================================
// mxu_sync.v
// Two-flop level synchronizer
// =============================================================================

module mxu_sync (
  input  wire clk,
  input  wire in_level,
  output wire out_level
);

  wire level_inverted;

  // The kit flop has only an inverted output. The second stage takes the
  // first stage's inverted level, so the two inversions cancel.
  DFFHQNx1_ASAP7_75t_R u_sync_flop_0 (
    .CLK (clk),
    .D   (in_level),
    .QN  (level_inverted)
  );

  DFFHQNx1_ASAP7_75t_R u_sync_flop_1 (
    .CLK (clk),
    .D   (level_inverted),
    .QN  (out_level)
  );

endmodule

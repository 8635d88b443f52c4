// =============================================================================
// mxu_ring_stage.v
// One 512-bit ring pipeline stage
// =============================================================================

module mxu_ring_stage (
  input  wire         clk,
  input  wire         scan_enable,
  input  wire         in_valid,
  input  wire [511:0] in_data,
  output reg          out_valid,
  output wire [511:0] out_data
);

  localparam GROUPS      = 8;
  localparam GROUP_WIDTH = 512 / GROUPS;

  // Valid has no reset. Two cycles with in_valid low clear the ring.
  always @(posedge clk) out_valid <= in_valid;

  // ---------------------------------------------------------------------------
  // Gated data registers
  // ---------------------------------------------------------------------------

  genvar group;

  generate
    for (group = 0; group < GROUPS; group = group + 1) begin : data_group
      wire                   gated_clk;
      reg [GROUP_WIDTH-1:0]  data;

      mxu_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_enable),
        .scan_enable (scan_enable),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) data <= in_data[group*GROUP_WIDTH +: GROUP_WIDTH];

      assign out_data[group*GROUP_WIDTH +: GROUP_WIDTH] = data;
    end
  endgenerate

endmodule

// =============================================================================
// fakeregfile_64x64.v
// Behavioural model of the 64x64 two-port register file
// =============================================================================

`include "models/macro_check.v"

module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [5:0]  raddr_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:63];

  // Masked write
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // The write above is non-blocking, so a read at the same edge returns the
  // word as it was before that write.
  always @(posedge rclk) begin
    if (ren_in) rdata_out <= memory[raddr_in];
  end

  // Clock checks
  always @(posedge rclk)
    if (!macro_check::edge_allowed(ren_in) && macro_check::bad_edges <= 10)
      $display("ERROR at %t: %m rclk rose %0s", $realtime,
               macro_check::clocks_stopped ? "in shift" : "with ren_in low");

  always @(posedge wclk)
    if (!macro_check::edge_allowed(wen_in) && macro_check::bad_edges <= 10)
      $display("ERROR at %t: %m wclk rose %0s", $realtime,
               macro_check::clocks_stopped ? "in shift" : "with wen_in low");

endmodule

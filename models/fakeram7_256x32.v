// =============================================================================
// fakeram7_256x32.v
// Behavioural model of the 256x32 single-port macro
// =============================================================================

`include "models/macro_check.v"

module fakeram7_256x32 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [31:0] wd_in,
  output reg  [31:0] rd_out
);

  reg [31:0] memory [0:255];

  // Read data changes only on a read, and holds through writes.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      else       rd_out          <= memory[addr_in];
    end
  end

  // Clock checks
  always @(posedge clk)
    if (!macro_check::edge_allowed(ce_in) && macro_check::bad_edges <= 10)
      $display("ERROR at %t: %m clk rose %0s", $realtime,
               macro_check::clocks_stopped ? "in shift" : "with ce_in low");

endmodule

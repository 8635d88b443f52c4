// =============================================================================
// clock_mux_tb.sv
// NAND2 clock mux against the AO22 mux, all input states
// =============================================================================

`timescale 1ns/1ps

module clock_mux_tb;

  logic clk0;
  logic clk1;
  logic select;
  wire  nand_out;
  wire  ao22_out;

  mxu_clock_mux      u_nand_mux (.clk0 (clk0), .clk1 (clk1), .select (select), .clk_out (nand_out));
  mxu_clock_mux_ao22 u_ao22_mux (.clk0 (clk0), .clk1 (clk1), .select (select), .clk_out (ao22_out));

  // ---------------------------------------------------------------------------
  // Input states
  // ---------------------------------------------------------------------------

  int differences = 0;

  initial begin
    for (int state = 0; state < 8; state++) begin
      {select, clk1, clk0} = state[2:0];
      #1;
      $display("select %b  clk1 %b  clk0 %b   AO22 mux %b   NAND2 mux %b", select, clk1, clk0, ao22_out, nand_out);
      if (nand_out !== ao22_out || $isunknown(nand_out)) begin
        $display("FAIL clock mux select %b clk1 %b clk0 %b: AO22 mux %b, NAND2 mux %b",
                 select, clk1, clk0, ao22_out, nand_out);
        differences++;
      end
    end

    if (differences == 0)
      $display("PASS clock mux, 8 of 8 input states equal");
    else
      $error("FAIL clock mux, %0d of 8 input states differ", differences);
    $finish;
  end

endmodule

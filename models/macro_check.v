// =============================================================================
// macro_check.v
// Clock pin checks shared by the macro models
// =============================================================================

`ifndef MACRO_CHECK_V
`define MACRO_CHECK_V

// Both flags are set by the testbench, and a run with a bad edge fails there.
// A bench that sets neither, or a build without a bench, checks nothing.
package macro_check;

  bit accesses_judged = 1'b0;
  bit clocks_stopped  = 1'b0;
  int bad_edges       = 0;

  // A macro clock rises only in a cycle with an access, and never in shift
  function automatic bit edge_allowed(input logic access);
    if (clocks_stopped || (accesses_judged && access !== 1'b1)) begin
      bad_edges++;
      return 1'b0;
    end
    return 1'b1;
  endfunction

endpackage

`endif

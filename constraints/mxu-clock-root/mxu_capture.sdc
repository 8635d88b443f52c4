# =============================================================================
# mxu_capture.sdc
# Scan capture mode constraints (ps, fF)
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name test_clk -period 4000 -waveform {0 2000} [get_ports test_clk]

set_clock_uncertainty -setup 120 [get_clocks test_clk]
set_clock_uncertainty -hold  8   [get_clocks test_clk]

set tap_inputs [get_pins {*u_test_mux_0.u_clk1_nand/A *u_test_mux_1.u_clk1_nand/A
                          *u_test_mux_2.u_clk1_nand/A *u_test_mux_3.u_clk1_nand/A}]
if {[llength $tap_inputs] != 4} {
    error "expected the clk1 inputs of the four test muxes, found [llength $tap_inputs]"
}

# scan_en is low at every capture edge, so each test mux passes tap 0 on its
# clk0 branch. The clk1 branch is stopped in all four muxes, which keeps the
# delayed taps out of the group clock latency. Group 0 is stopped as well,
# because tap 0 would otherwise reach its output NAND through both branches,
# and the timer would take the faster one early and the slower one late.
# The retimed scan enables are still timed.
set_sense -type clock -stop_propagation -clocks [get_clocks test_clk] $tap_inputs

# With clk1 stopped, the clk1 branch output is data at the output NAND of
# each test mux, and the timer infers a clock gating check there that asks
# the select to hold still while tap 0 is low, which is when it switches.
# The check is false and is disabled: the select changes just after the
# falling edge of the branch's own tap, so that tap is low and the branch
# output stays high. The gating checks of the select on the first-stage
# NANDs stay, and the mode change simulation covers the whole mux.
set branch_inputs [get_pins {*u_test_mux_0.u_output_nand/A *u_test_mux_1.u_output_nand/A
                             *u_test_mux_2.u_output_nand/A *u_test_mux_3.u_output_nand/A}]
if {[llength $branch_inputs] != 4} {
    error "expected the clk1 branch inputs of the four output NANDs, found [llength $branch_inputs]"
}
set_disable_inferred_clock_gating $branch_inputs

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Capture: test_mode selects the group test clocks and scan_en is timed.
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Shared test settings
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] mxu_test.sdc]

# =============================================================================
# mxu-900/mxu_capture.sdc
# Scan capture mode constraints of the 900 MHz grade (ps, fF)
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name test_clk -period 4000 -waveform {0 2000} [get_ports test_clk]

set_clock_uncertainty -setup 120 [get_clocks test_clk]
set_clock_uncertainty -hold  8   [get_clocks test_clk]

set tap_inputs [get_pins {*u_test_mux_1.u_clock_and_or/A1 *u_test_mux_2.u_clock_and_or/A1
                          *u_test_mux_3.u_clock_and_or/A1}]
if {[llength $tap_inputs] != 3} {
    error "expected the three delayed tap inputs of the group muxes, found [llength $tap_inputs]"
}

# scan_en is low at every capture edge, so each group mux passes tap 0. The
# delayed taps are stopped at the mux inputs to keep them out of the group
# clock latency, while the retimed scan enables are still timed.
set_sense -type clock -stop_propagation -clocks [get_clocks test_clk] $tap_inputs

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Capture: test_mode selects the group test clocks and scan_en is timed.
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Shared test settings
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] mxu_test.sdc]

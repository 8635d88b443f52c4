# =============================================================================
# mxu_shift.sdc
# Scan shift mode constraints (ps, fF)
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Each group takes test_clk from its own tap of the delay line, so the
# stagger is part of the propagated clock latency.
create_clock -name test_clk -period 4000 -waveform {0 2000} [get_ports test_clk]

set_clock_uncertainty -setup 120 [get_clocks test_clk]
set_clock_uncertainty -hold  8   [get_clocks test_clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift: test_mode selects the group test clocks and the tester holds scan_en
# high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set retimed_flops [get_cells *scan_en_retimed*]
if {[llength $retimed_flops] != 4} {
    error "expected the four scan enable retiming flops, found [llength $retimed_flops]"
}

foreach flop $retimed_flops {
    set output [get_pins -of_objects $flop -filter "direction == output"]
    set held   [expr {[get_property $output lib_pin_name] eq "QN" ? 0 : 1}]
    # The timer carries no constant through a flop, so the retimed scan enable
    # is set at each flop output. The tap muxes then pass the staggered
    # clocks, the scan flops select SI and the clock gate enables are off.
    set_case_analysis $held $output
}

# -----------------------------------------------------------------------------
# Scan flop data inputs
# -----------------------------------------------------------------------------

set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
foreach flop $scan_flops {
    set enable [get_pins -of_objects $flop -filter "lib_pin_name == SE"]
    if {[sta::pin_sim_logic_value $enable] ne "1"} {
        error "[get_full_name $flop] does not select SI while shifting"
    }
}

if {[llength $scan_flops]} {
    # Every scan flop selects SI here, but the kit's scan flop checks D
    # without a condition as well as under !SE, so the D checks are cut. Left
    # in, a path from an early group into a later one would need hold padding
    # of up to the whole stagger.
    set_disable_timing -from CLK -to D $scan_flops
}

# -----------------------------------------------------------------------------
# Shared test settings
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] mxu_test.sdc]

# -----------------------------------------------------------------------------
# Functional outputs
# -----------------------------------------------------------------------------

# While shifting, the scan flops that receive these outputs outside the block
# select SI, and the tester compares only scan_out, so the functional outputs
# are not timed here. The capture mode times them.
set_false_path -to [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast
                               ring_out_data[*] ring_out_valid s_axil_awready s_axil_wready
                               s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*]
                               s_axil_rresp[*] s_axil_rvalid irq}]

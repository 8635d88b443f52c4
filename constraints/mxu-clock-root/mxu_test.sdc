# =============================================================================
# mxu_test.sdc
# Settings shared by the shift and capture modes
# =============================================================================

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical Liberty view only, so they carry 10% each way.
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# -----------------------------------------------------------------------------
# Port drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 5  [get_ports {s_axis_tready m_axis_* s_axil_* irq scan_out[*]}]
set_load 10 [get_ports {ring_out_*}]

# -----------------------------------------------------------------------------
# Asynchronous resets
# -----------------------------------------------------------------------------

# The reset synchronizers run on the group test clocks here. Their inputs keep
# the functional bounds and have no hold check because the pins are
# asynchronous.
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports ctrl_rst_n]
set_false_path -hold -from [get_ports ctrl_rst_n]

# -----------------------------------------------------------------------------
# Interfaces
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set test_reference [at_mean_arrival test_clk]

set test_inputs  [get_ports {scan_en scan_in[*] s_axis_tdata[*] s_axis_tvalid s_axis_tlast
                             m_axis_tready ring_in_data[*] ring_in_valid s_axil_awaddr[*]
                             s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                             s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set test_outputs [get_ports {scan_out[*] s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast
                             ring_out_data[*] ring_out_valid s_axil_awready s_axil_wready
                             s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*]
                             s_axil_rresp[*] s_axil_rvalid irq}]

set_input_delay  {*}$test_reference -max 1600 $test_inputs
set_input_delay  {*}$test_reference -min 0    $test_inputs
set_output_delay {*}$test_reference -max 1600 $test_outputs
set_output_delay {*}$test_reference -min 0    $test_outputs

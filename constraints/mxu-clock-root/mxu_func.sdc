# =============================================================================
# mxu_func.sdc
# Functional mode constraints (ps, fF)
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# ctrl_clk is the synchronous divide-by-two of core_clk, with its rising edges
# on every second core_clk rising edge, so paths between them are timed.
create_clock -name core_clk -period 1250 -waveform {0 625}  [get_ports core_clk]
create_clock -name ctrl_clk -period 2500 -waveform {0 1250} [get_ports ctrl_clk]

# test_clk reaches only the scan enable retiming flops in this mode.
create_clock -name test_clk -period 4000 -waveform {0 2000} [get_ports test_clk]

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional operation: the root muxes pass core_clk and ctrl_clk, and the
# scan enables, scan_in and scan_out are held off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# The raw resets reach only the first stage of their synchronizers. Each is
# bounded to one period of its domain clock, so that assertion and release
# still take two to three edges, and its hold check is cut because the pin is
# asynchronous.
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports ctrl_rst_n]
set_false_path -hold -from [get_ports ctrl_rst_n]

# -----------------------------------------------------------------------------
# Interfaces
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ctrl_reference [at_mean_arrival ctrl_clk]

# Load stream
set load_inputs  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set load_outputs [get_ports {s_axis_tready}]
set_input_delay  {*}$core_reference -max 500 $load_inputs
set_input_delay  {*}$core_reference -min 0   $load_inputs
set_output_delay {*}$core_reference -max 500 $load_outputs
set_output_delay {*}$core_reference -min 0   $load_outputs

# Drain stream
set drain_inputs  [get_ports {m_axis_tready}]
set drain_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay  {*}$core_reference -max 560 $drain_inputs
set_input_delay  {*}$core_reference -min 0   $drain_inputs
set_output_delay {*}$core_reference -max 560 $drain_outputs
set_output_delay {*}$core_reference -min 0   $drain_outputs

# Ring
set ring_inputs  [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay  {*}$core_reference -max 675 $ring_inputs
set_input_delay  {*}$core_reference -min 0   $ring_inputs
set_output_delay {*}$core_reference -max 625 $ring_outputs
set_output_delay {*}$core_reference -min 0   $ring_outputs

# AXI4-Lite and interrupt
set control_inputs  [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
                                s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid
                                s_axil_rready}]
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
                                s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay  {*}$ctrl_reference -max 1000 $control_inputs
set_input_delay  {*}$ctrl_reference -min 0    $control_inputs
set_output_delay {*}$ctrl_reference -max 1000 $control_outputs
set_output_delay {*}$ctrl_reference -min 0    $control_outputs

# =============================================================================
# clockroot_synth.tcl
# Synthesis of mxu release 1.5 with gatesyn
# =============================================================================

# Settings come as words key=value (top, netlist, sdc, stages, threads), and
# the Liberty files in SYNTH_LIBS, slow corner first and macros last.
foreach word $argv {
  lassign [split $word =] key value
  set option($key) $value
}
set rtl_files [lsort [glob rtl/*.v]]

set_thread_count $option(threads)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# The platform bars the smallest cells for congestion, and DFFHQx4 has no scan
# twin, so every register lands on a DFFHQN that swaps to SDFH after
# floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF* ICG*}

# -----------------------------------------------------------------------------
# Design rules
# -----------------------------------------------------------------------------

# Registers keep their names and polarity, and constant or equal registers
# stay, so that the sign-off RTL check and eqcheck pair them by name. Kit
# cells that the RTL instantiates are kept as written.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

read_rtl -top $option(top) $rtl_files
link_design

# Clock gates, delay cells, synchronizer flops and every cell of the nine
# clock root muxes stay exactly as instantiated, also where an enable is
# constant. The four cells of each mux are taken from the mux instance, so
# that none of them is resized or mapped back to a complex gate.
set mux_cells {}
foreach mux {u_test_mux_0 u_test_mux_1 u_test_mux_2 u_test_mux_3
             u_func_mux_0 u_func_mux_1 u_func_mux_2 u_func_mux_3 u_ctrl_mux} {
  set cells [get_cells -quiet "*u_clocks?$mux?*"]
  if {[llength $cells] != 4} {
    error "clock root mux $mux has [llength $cells] cells, not 4"
  }
  lappend mux_cells {*}$cells
}
set hand_cells [concat [get_cells -quiet {*u_icg *u_delay_cell_* *u_sync_flop_*}] $mux_cells]
set_dont_touch $hand_cells
puts "Hand-instantiated kit cells kept: [llength $hand_cells], of them in clock root muxes: [llength $mux_cells]"

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $option(sdc)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synthesize -stages $option(stages)

# -----------------------------------------------------------------------------
# Reports and netlist
# -----------------------------------------------------------------------------

set report_dir [file dirname $option(netlist)]

report_results
report_results -power > $report_dir/results.rpt
report_cell_usage > $report_dir/cell_usage.rpt
report_estimate > $report_dir/estimate.rpt
report_checks -path_count 20 > $report_dir/checks.rpt

write_netlist $option(netlist)

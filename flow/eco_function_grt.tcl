# =============================================================================
# eco_function_grt.tcl
# Functional ECO timing at global route
# =============================================================================

# The edited database keeps the wires of every untouched net. The changed
# nets get global routes, and all nets are timed from the global routes at
# the slow corner in the functional mode, which carries the new logic.
foreach file $::env(ECO_LIBS) {
  read_liberty $file
}
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(MXU_CONSTRAINTS)/mxu_func.sdc
set_propagated_clock [all_clocks]

source $::env(MXU_FLOW)/global_route.tcl
global_route -congestion_report_file $::env(ECO_REPORTS)/grt_congestion.rpt
estimate_parasitics -global_routing

# The cells of the logic change carry a mark from the edit.
set new_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[odb::dbIntProperty_find $inst eco_added] ne "NULL"} {
    lappend new_cells [$inst getName]
  }
}
puts "ECO cells timed: [llength $new_cells]"
report_checks -path_delay max -through [get_cells $new_cells] -format full_clock_expanded -digits 1
report_checks -path_delay min -through [get_cells $new_cells] -format full_clock_expanded -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

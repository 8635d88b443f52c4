# =============================================================================
# eco_route.tcl
# Routing of the nets that the ECO touched
# =============================================================================

# Nets with sound wires keep them, and the router draws only the nets whose
# wires the repair took up. The rows are filled again afterwards.
foreach file $::env(ECO_LIBS) {
  read_liberty $file
}
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(MXU_CONSTRAINTS)/mxu_func.sdc
set_propagated_clock [all_clocks]

source $::env(MXU_FLOW)/global_route.tcl
global_route -congestion_report_file $::env(ECO_REPORTS)/eco_congestion.rpt
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1

filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_OUTPUT)

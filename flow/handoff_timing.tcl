# =============================================================================
# handoff_timing.tcl
# Timing model or constraints of mxu at one corner
# =============================================================================

# One corner a session, because with several loaded every model takes the
# slow clock-to-output.

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay min_max -format end -group_path_count 1

if {[info exists ::env(HANDOFF_LIBERTY)]} {
  set name [file rootname [file tail $::env(HANDOFF_LIBERTY)]]
  write_timing_model -library_name $name -cell_name mxu $::env(HANDOFF_LIBERTY)
}

if {[info exists ::env(HANDOFF_SDC_OUT)]} {
  write_sdc -digits 6 $::env(HANDOFF_SDC_OUT)
}

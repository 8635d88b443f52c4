# =============================================================================
# handoff_extract.tcl
# Parasitics of the routed mxu layout
# =============================================================================

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# The technology LEF gives the cut layers no resistance. The platform's via
# values, set in kilohms for the placement estimates, are put on the cut
# layers in ohms so that the extraction counts them.
set tech [ord::get_db_tech]
set rc_file [open $::env(SET_RC_TCL)]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [$tech findLayer $layer] setResistance [expr {$kilohms * 1e3}]
  }
}
close $rc_file

# Only model of the rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)

# =============================================================================
# handoff_read_views.tcl
# Read-back of the mxu netlist, parasitics and models
# =============================================================================

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design mxu

read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

read_sdc $::env(HANDOFF_SDC)
report_worst_slack -max
report_worst_slack -min

# Each model must have a pin for every port of the netlist.
set ports [lmap port [get_ports *] {get_full_name $port}]
foreach model $::env(HANDOFF_MODELS) {
  read_liberty $model
  set library [file rootname [file tail $model]]
  set cell [[sta::find_liberty $library] find_liberty_cell mxu]
  set missing {}
  foreach port $ports {
    if {[$cell find_liberty_port $port] eq "NULL"} {
      lappend missing $port
    }
  }
  puts "Liberty: $library, [llength $ports] ports, [llength $missing] missing"
  if {[llength $missing]} {
    error "read-back: $library lacks [lrange $missing 0 4]"
  }
}

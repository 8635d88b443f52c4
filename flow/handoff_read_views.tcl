# =============================================================================
# handoff_read_views.tcl
# Read-back of the mxu netlist, parasitics, constraints and models
# =============================================================================

set mode $::env(HANDOFF_MODE)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design mxu

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# A driver without parasitics is allowed only on a net that has no load,
# such as an unused repair buffer output, which has no wire either.
read_spef $::env(HANDOFF_SPEF)
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $report -> found partial]} {
  error "read-back: no annotation report"
}
set drivers 0
set loaded {}
set section ""
foreach line [split $report \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> section]} {
    continue
  }
  if {$section ne "" || ![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  incr drivers
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "read-back: the annotation report names $name, which is no pin"
  }
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] || [llength $outputs]} {
    lappend loaded $name
  }
}
if {$drivers != $found} {
  error "read-back: the annotation report lists $drivers drivers and counts $found"
}
if {$partial} {
  error "read-back: $partial drivers are partly annotated"
}
puts "Parasitics $mode: $drivers drivers without parasitics, [llength $loaded] of them with loads"
if {[llength $loaded]} {
  error "read-back: nets with loads have no parasitics, such as [lrange $loaded 0 4]"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

read_sdc $::env(HANDOFF_SDC)
set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
puts [format "Timing %s: worst slack %.2f ps setup, %.2f ps hold" $mode \
  [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
if {abs($setup) > 1e10 || abs($hold) > 1e10} {
  error "read-back: $mode times no path"
}

# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------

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

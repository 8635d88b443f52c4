# =============================================================================
# stage_slack.tcl
# Setup slack of every endpoint at the slow corner, for the grade's plan
# =============================================================================

# Settings in the environment: SLACK_LIBS (slow corner), SLACK_DATABASE,
# SLACK_SDC, SLACK_OUTPUT (a table), and SLACK_STAGE: "placed" for a design
# before its clock tree (ideal clocks, wires estimated from placement),
# "global_route" for a routed tree (propagated clocks, wires from the global
# route), or "extracted" with SLACK_SPEF. The table holds every endpoint whose
# worst setup slack is below SLACK_BELOW ps, with its start point, both
# clocks and the endpoint's cell.

foreach file $::env(SLACK_LIBS) {
  read_liberty $file
}
read_db $::env(SLACK_DATABASE)

switch $::env(SLACK_STAGE) {
  placed {
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_sdc $::env(SLACK_SDC)
    estimate_parasitics -placement
    set source "wires estimated from placement, ideal clocks"
  }
  global_route {
    set ::clock_tree_built 1
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_sdc $::env(SLACK_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    set source "wires from the global route, propagated clocks"
  }
  extracted {
    set ::clock_tree_built 1
    read_spef $::env(SLACK_SPEF)
    read_sdc $::env(SLACK_SDC)
    set_propagated_clock [all_clocks]
    set source "extracted wires, propagated clocks"
  }
  default {
    error "stage_slack: unknown SLACK_STAGE $::env(SLACK_STAGE)"
  }
}

set below [expr {double($::env(SLACK_BELOW))}]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max $below -unique_paths_to_endpoint]
if {[llength $ends] == 0} {
  error "stage_slack: no endpoint below $below ps"
}

set output [open $::env(SLACK_OUTPUT) w]
puts $output "# endpoint\tstartpoint\tslack_ps\tend_clock\tstart_clock\tend_cell"
set count 0
foreach end $ends {
  set end_pin   [get_property $end endpoint]
  set start_pin [get_property $end startpoint]
  set slack     [get_property $end slack]
  set end_clock [get_property $end endpoint_clock]
  set start_clock [get_property $end startpoint_clock]
  set end_name  [get_full_name $end_pin]
  set end_cell  ""
  if {[get_property $end_pin is_port] == 0} {
    set end_cell [get_property [get_cells -of_objects $end_pin] ref_name]
  }
  puts $output [format "%s\t%s\t%.2f\t%s\t%s\t%s" $end_name [get_full_name $start_pin] $slack \
                  [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] \
                  [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] $end_cell]
  incr count
}
close $output
puts "SLACK $count endpoints below $below ps ($source)"
report_worst_slack -max -digits 2
report_tns -digits 1

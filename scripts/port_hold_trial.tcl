# =============================================================================
# port_hold_trial.tcl
# Hold of the input port paths before port sizing
# =============================================================================

# The clock-tree database is timed with the wires estimated from placement,
# or a routed one with its extracted parasitics, one mode and corner a
# session, with the port buffers as placement left them. Each input port gives its worst hold slack in ps, the unit of the
# kit's Liberty, and the ring inputs are listed apart from the others.

set ::clock_tree_built 1

foreach file $::env(TRIAL_LIBS) {
  read_liberty $file
}
read_db $::env(TRIAL_DATABASE)
if {[info exists ::env(TRIAL_SPEF)]} {
  read_spef $::env(TRIAL_SPEF)
} else {
  source $::env(SET_RC_TCL)
}
read_sdc $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]
if {![info exists ::env(TRIAL_SPEF)]} {
  estimate_parasitics -placement
}

set margin $::env(TRIAL_MARGIN_PS)
set clocks {core_clk ctrl_clk test_clk}
set classes [dict create ring {} other {}]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[lsearch -exact $clocks $name] >= 0} {
    continue
  }
  set slack [get_property $port slack_min]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e9} {
    continue
  }
  set class [expr {[string match ring_in_* $name] ? "ring" : "other"}]
  dict lappend classes $class [list $name $slack]
}

puts [format "%-10s %-8s %-6s %6s %9s %9s %9s" Mode Corner Class Ports Worst Below0 "Below margin"]
dict for {class entries} $classes {
  if {[llength $entries] == 0} {
    error "port_hold_trial: no timed $class input"
  }
  set slacks [lmap entry $entries {lindex $entry 1}]
  set worst [tcl::mathfunc::min {*}$slacks]
  set below_zero 0
  set below_margin 0
  foreach slack $slacks {
    if {$slack < 0} {
      incr below_zero
    }
    if {$slack < $margin} {
      incr below_margin
    }
  }
  puts [format "TRIAL %-8s %-6s %-6s %6d %9.1f %9d %9d" $::env(TRIAL_MODE) $::env(TRIAL_CORNER) $class \
    [llength $entries] $worst $below_zero $below_margin]
  set sorted [lsort -real $slacks]
  set count [llength $sorted]
  puts [format "TRIAL %-8s %-6s %-6s slack quantiles 10%% %.1f, 25%% %.1f, 50%% %.1f, 75%% %.1f, 90%% %.1f" \
    $::env(TRIAL_MODE) $::env(TRIAL_CORNER) $class [lindex $sorted [expr {$count / 10}]] [lindex $sorted [expr {$count / 4}]] \
    [lindex $sorted [expr {$count / 2}]] [lindex $sorted [expr {3 * $count / 4}]] [lindex $sorted [expr {9 * $count / 10}]]]
}

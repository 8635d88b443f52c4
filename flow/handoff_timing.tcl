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

# Timer settings of the layout tool, from its make include
if {[info exists ::env(HANDOFF_TIMER)]} {
  eval $::env(HANDOFF_TIMER)
}

report_checks -path_delay min_max -format end -group_path_count 1

if {[info exists ::env(HANDOFF_SDC_OUT)]} {
  write_sdc -digits 6 $::env(HANDOFF_SDC_OUT)
}

if {![info exists ::env(HANDOFF_LIBERTY)]} {
  exit 0
}

set liberty $::env(HANDOFF_LIBERTY)
set name    [file rootname [file tail $liberty]]
write_timing_model -library_name $name -cell_name mxu $liberty.raw

# -----------------------------------------------------------------------------
# Exceptions of the mode
# -----------------------------------------------------------------------------

# The model writer leaves out exceptions that end at or pass through a point,
# and it counts the clock insertion into the setup of an input that only a
# max delay without clock latency bounds. Both are put right in the model
# below. An exception that it leaves out and that ends inside the block can't
# be put right, so it stops the view.
write_sdc -digits 6 $liberty.sdc
set stream [open $liberty.sdc]
set lines [split [read $stream] \n]
close $stream
file delete $liberty.sdc

set bounds [dict create]
set command ""
foreach line $lines {
  append command [string trimright $line \\] " "
  if {[string index $line end] eq "\\" || ![info complete $command]} {
    continue
  }
  if {[regexp {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay)\M} $command]} {
    if {[regexp -- {-through} $command]
        || ([regexp -- {-(rise_|fall_)?to\M} $command] && [regexp {get_(pins|cells|nets)} $command])} {
      error "the model can't carry this exception: [string trim $command]"
    }
    if {[regexp {^\s*set_max_delay -ignore_clock_latency\s+-from \[get_ports \{([^\}]+)\}\] (\S+)\s*$} $command -> port limit]} {
      dict set bounds $port $limit
    }
  }
  set command ""
}

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}

proc is_number {text} {
  return [expr {[string is double -strict $text] && ![regexp -nocase {inf|nan} $text]}]
}

# What becomes of each port's timing groups: drop, drop_setup, drop_hold or
# bound (setup without the clock insertion)
set actions [dict create]
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  set pin [sta::find_pin $port_name]
  if {$port_name in $clock_ports || [sta::pin_sim_logic_value $pin] in {0 1}} {
    continue
  }
  set setup [is_number [get_property $pin slack_max]]
  set hold  [is_number [get_property $pin slack_min]]
  set direction [get_property $port direction]
  if {[dict exists $bounds $port_name]} {
    set targets {}
    foreach edge {rise fall} {
      set slack [get_property $pin slack_max_$edge]
      if {![is_number $slack]} {
        error "$port_name is bounded by a max delay but its $edge edge is not timed"
      }
      dict set targets $edge [expr {[dict get $bounds $port_name] - $slack}]
    }
    dict set actions $port_name [list bound $targets]
  } elseif {!$setup && !$hold} {
    dict set actions $port_name drop
  } elseif {$direction eq "input" && !$setup} {
    dict set actions $port_name drop_setup
  } elseif {$direction eq "input" && !$hold} {
    dict set actions $port_name drop_hold
  } elseif {!$setup || !$hold} {
    error "$port_name is timed for only one of setup and hold, which the model can't carry"
  }
}

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------

# Table rows of a values(...) group as lists of numbers
proc table_rows {lines} {
  set rows {}
  foreach line $lines {
    foreach row [regexp -all -inline {"[^"]*"} $line] {
      lappend rows [split [string trim $row \"] ,]
    }
  }
  return $rows
}

# Every row of each constraint table takes the row of the least clock
# transition, moved so that its first value is the target of the edge.
proc bound_group {group targets} {
  set result {}
  set edge ""
  set table {}
  foreach line $group {
    if {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
      lappend result $line
      continue
    }
    if {$edge ne "" && ([regexp {values\(} $line] || [llength $table])} {
      lappend table $line
      if {[string match "*);*" $line]} {
        set first [lindex [table_rows $table] 0]
        set shift [expr {[dict get $targets $edge] - [lindex $first 0]}]
        set row [join [lmap value $first {format %.2f [expr {$value + $shift}]}] ,]
        set count [llength [table_rows $table]]
        set rows [lrepeat $count "\"$row\""]
        lappend result " values([join $rows ",\\\n "]);"
        set table {}
        set edge ""
      }
      continue
    }
    lappend result $line
  }
  return $result
}

set stream [open $liberty.raw]
set lines [split [read $stream] \n]
close $stream

set output {}
set pin ""
set group {}
set depth 0
set group_depth -1
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin
  set opening [regexp -all {\{} $line]
  set closing [regexp -all {\}} $line]

  if {$group_depth < 0 && [regexp {^\s*timing\(\)\s*\{} $line] && [dict exists $actions $pin]} {
    set group_depth $depth
    set group {}
  }
  set depth [expr {$depth + $opening - $closing}]

  if {$group_depth < 0} {
    lappend output $line
    continue
  }
  lappend group $line
  if {$depth > $group_depth} {
    continue
  }

  # End of a timing group of a port with an action
  set group_depth -1
  regexp {timing_type\s*:\s*(\w+)} [join $group \n] -> type
  set action [dict get $actions $pin]
  set check [expr {[regexp {^(setup|recovery)_} $type] ? "setup" : [regexp {^(hold|removal)_} $type] ? "hold" : "delay"}]
  switch -- [lindex $action 0] {
    drop {}
    drop_setup {
      if {$check ne "setup"} {
        lappend output {*}$group
      }
    }
    drop_hold {
      if {$check ne "hold"} {
        lappend output {*}$group
      }
    }
    bound {
      if {$check eq "setup"} {
        lappend output {*}[bound_group $group [lindex $action 1]]
      } else {
        lappend output {*}$group
      }
    }
  }
}
if {$depth != 0} {
  error "unbalanced braces in $liberty.raw"
}

set note {/* Ports that the mode leaves untimed have no timing groups, and the setup of */
/* an input bounded by a max delay without clock latency holds no clock insertion. */}
set stream [open $liberty w]
puts $stream [join [linsert $output 1 $note] \n]
close $stream
file delete $liberty.raw

set summary {}
foreach kind {drop drop_setup drop_hold bound} {
  set ports [dict keys [dict filter $actions script {port action} {expr {[lindex $action 0] eq $kind}}]]
  lappend summary "$kind [llength $ports]"
}
puts "Model exceptions: [join $summary {, }]"
dict for {port action} $actions {
  if {[lindex $action 0] eq "bound"} {
    puts [format "Model bound: %s setup %.2f rise, %.2f fall" $port {*}[dict values [lindex $action 1]]]
  }
}

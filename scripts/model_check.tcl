# =============================================================================
# model_check.tcl
# Port slack of a timing model against flat timing
# =============================================================================

foreach lib $::env(MODEL_CHECK_LIBS) {
  read_liberty $lib
}

proc is_number {text} {
  return [expr {[string is double -strict $text] && ![regexp -nocase {inf|nan} $text]}]
}

# Early or late arrival of a clock's rising edge as a rise at a pin
proc reference_arrival {pin clock side} {
  with_output_to_variable text [list report_arrival [sta::find_pin $pin]]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || ![is_number $early]} {
    error "no rising arrival of $clock at the reference pin $pin"
  }
  return [expr {$side eq "min" ? $early : $late}]
}

# Setup figure of an input that feeds a latch: how much later its data can
# arrive before the latch runs out of borrow or the path behind it fails,
# which is what a model holds. The latch's own slack stays 0 while it
# borrows. The input delay is raised by the room left each time, which never
# overshoots since no slack falls faster than the delay rises. The timer keeps
# the larger of two late delays, so the delay can only rise.
proc latch_margin {name delay latches} {
  lassign $delay value clock reference
  set pin     [sta::find_pin $name]
  set port    [get_ports $name]
  set data    [get_pins -of_objects $latches -filter "direction == input"]
  set outputs [get_pins -of_objects $latches -filter "direction == output"]
  set extra 0.0
  for {set step 0} {$step < 50} {incr step} {
    set_input_delay [expr {$value + $extra}] -clock [get_clocks $clock] -reference_pin [get_pins $reference] \
      -max -add_delay $port
    with_output_to_variable text [list report_checks -from $port -to $data -path_delay max]
    if {![regexp {(\S+)\s+slack \((MET|VIOLATED)\)} $text -> latch_slack]
        || ![regexp {max time borrow\s+(\S+)} $text -> most] || ![regexp {actual time borrow\s+(\S+)} $text -> used]} {
      error "no latch path from $name in the report"
    }
    set room [expr {min([least_slack $outputs], $latch_slack + $most - $used)}]

    # A port slack under the latch path's own comes from another path.
    set slack [get_property $pin slack_max]
    if {[is_number $slack] && $slack < $latch_slack - 0.01} {
      set room [expr {min($room, $slack)}]
    }
    if {$room < 0.01} {
      return [expr {$extra + min($room, 0.0)}]
    }
    set extra [expr {$extra + $room}]
  }
  error "the margin of $name did not settle in $step steps"
}

# Least setup slack through any of the pins
proc least_slack {pins} {
  set slacks [lmap pin $pins {get_property $pin slack_max}]
  return [tcl::mathfunc::min Inf {*}[lmap slack $slacks {expr {[is_number $slack] ? $slack : [continue]}}]]
}

# Setup and hold slack through a port, or its constant under case analysis
proc port_figures {name} {
  set pin [sta::find_pin $name]
  set value [sta::pin_sim_logic_value $pin]
  if {$value in {0 1}} {
    return [list held_$value held_$value]
  }
  return [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------

if {$::env(MODEL_CHECK_STEP) eq "flat"} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(MODEL_CHECK_NETLIST)
  link_design mxu
  read_spef $::env(MODEL_CHECK_SPEF)

  set ::clock_tree_built 1
  read_sdc $::env(MODEL_CHECK_SDC)
  set_propagated_clock [all_clocks]

  # Timer settings of the layout tool, from its make include
  if {[info exists ::env(HANDOFF_TIMER)]} {
    eval $::env(HANDOFF_TIMER)
  }

  # The clock path that an output shares with its reference register earns no
  # credit here, since a parent sees neither that path nor the register.
  set ::sta_crpr_enabled 0
  report_worst_slack -max
  report_worst_slack -min

  # The mode's constraints run in this scope, so names are set after them.
  set output $::env(MODEL_CHECK_OUTPUT)

  # Clock ports carry every path of the block, so their own slack is not
  # compared.
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }

  # Parent constraints: clocks, port delays, drivers, loads, held ports and
  # derates as the mode sets them, and the bounds of unclocked inputs. The
  # model's delay arcs are written underated and take the parent's derates
  # like any cell, while its checks already hold them. A port delay counted
  # from a register clock pin gets that pin's clock arrival added, because
  # the parent sees no register. Inner pins and exceptions that end or pass
  # at a port stay behind, since the model must carry those itself.
  write_sdc -digits 6 $output.flat.sdc
  set stream [open $output.flat.sdc]
  set lines [split [read $stream] \n]
  close $stream

  set stream [open $output.parent.sdc w]
  set late_delays [dict create]
  set command ""
  set kept 0
  foreach line $lines {
    append command [string trimright $line \\] " "
    if {[string index $line end] eq "\\" || ![info complete $command]} {
      continue
    }
    set command [string trim $command]
    regexp {^(\S*)} $command -> verb

    if {$verb in {set_input_delay set_output_delay}
        && [regexp {^(\S+) (\S+) (.*)-reference_pin \[get_pins \{([^\}]*)\}\](.*)$} $command -> verb value head reference tail]} {
      if {$verb eq "set_input_delay" && ![string match "*-min*" "$head $tail"]
          && [regexp {\[get_ports \{([^\}]+)\}\]\s*$} $tail -> port]} {
        regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $head -> clock
        dict set late_delays $port [list $value $clock $reference]
      }
      # The timer takes the late arrival at the reference pin where it
      # launches a late input or captures for hold, else the early one.
      set late [expr {[string match "*-min*" "$head $tail"] == ($verb eq "set_output_delay")}]
      regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $head -> clock
      set arrival [reference_arrival $reference $clock [expr {$late ? "max" : "min"}]]
      set value [expr {$verb eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
      set command "$verb [format %.6f $value] $head$tail"
    }

    set port_only [expr {![regexp {get_(pins|cells|nets|lib_cells)} $command]}]
    switch -- $verb {
      create_clock - set_clock_uncertainty - set_propagated_clock - set_clock_transition -
      set_input_delay - set_output_delay - set_load - set_driving_cell - set_input_transition -
      set_case_analysis - set_timing_derate {
        set keep $port_only
      }
      set_false_path - set_max_delay - set_min_delay - set_multicycle_path {
        set keep [expr {$port_only && ![regexp -- {-(to|through|rise_to|fall_to)\M} $command]}]
      }
      default {
        set keep 0
      }
    }
    if {$keep} {
      puts $stream $command
      incr kept
    }
    set command ""
  }
  close $stream
  puts "Parent constraints: $kept commands in $output.parent.sdc"

  # Latches behind each input that feeds one
  set latches_fed [dict create]
  foreach latch [all_registers -level_sensitive -cells] {
    set data [get_pins -of_objects $latch -filter "direction == input"]
    foreach start [get_fanin -to $data -startpoints_only -flat] {
      if {[llength [get_ports -quiet [get_full_name $start]]]} {
        dict lappend latches_fed [get_full_name $start] $latch
      }
    }
  }

  set stream [open $output.flat.csv w]
  puts $stream "port,direction,setup,hold"
  set buses [dict create]
  set ports [lmap port [get_ports *] {list [get_full_name $port] [get_property $port direction]}]
  foreach entry [lsort -dictionary -index 0 $ports] {
    lassign $entry port direction
    set figures [expr {$port in $clock_ports ? {clock clock} : [port_figures $port]}]
    if {[dict exists $latches_fed $port] && [dict exists $late_delays $port] && [is_number [lindex $figures 0]]} {
      lset figures 0 [latch_margin $port [dict get $late_delays $port] [dict get $latches_fed $port]]
    }
    puts $stream [join [concat $port $direction $figures] ,]
    if {[regexp {^(.*)\[([0-9]+)\]$} $port -> bus bit]} {
      dict lappend buses [list $bus $direction] $bit
    } else {
      dict set buses [list $port $direction] {}
    }
  }
  close $stream

  # Wrapper with the model as its only instance
  set stream [open $output.parent.v w]
  puts $stream "module mxu_parent ([join [lmap key [dict keys $buses] {lindex $key 0}] {, }]);"
  dict for {key bits} $buses {
    lassign $key name direction
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $stream "  $direction $range$name;"
  }
  puts $stream "  mxu u_mxu ([join [lmap key [dict keys $buses] {format .%s(%s) [lindex $key 0] [lindex $key 0]}] {, }]);"
  puts $stream "endmodule"
  close $stream

  exit 0
}

# -----------------------------------------------------------------------------
# Model in the parent
# -----------------------------------------------------------------------------

set output    $::env(MODEL_CHECK_OUTPUT)
set tolerance $::env(MODEL_CHECK_TOLERANCE)

read_liberty $::env(MODEL_CHECK_MODEL)
read_verilog $output.parent.v
link_design mxu_parent

set ::clock_tree_built 1
read_sdc $output.parent.sdc
report_worst_slack -max
report_worst_slack -min

set label $::env(MODEL_CHECK_LABEL)
set stream [open $output.flat.csv]
gets $stream
set compared 0
set timed    0
set worst    0.0
set worst_at "none"
set differ   {}
while {[gets $stream line] >= 0} {
  lassign [split $line ,] port direction flat_setup flat_hold
  if {$flat_setup eq "clock"} {
    continue
  }
  set model_figures [port_figures $port]
  incr compared
  set difference 0.0
  foreach flat [list $flat_setup $flat_hold] model $model_figures check {setup hold} {
    if {[is_number $flat] && [is_number $model]} {
      set gap [expr {abs($model - $flat)}]
    } elseif {![is_number $flat] && ![is_number $model]} {
      set gap 0.0
    } else {
      set gap Inf
    }
    if {$gap > $difference} {
      set difference $gap
    }
    if {$gap > $worst} {
      set worst $gap
      set worst_at "$port $check"
    }
  }
  if {[is_number $flat_setup] || [is_number $flat_hold]} {
    incr timed
  }
  if {$difference > $tolerance} {
    lappend differ [format "DIFF %-22s %-6s setup %12s flat %12s model, hold %12s flat %12s model" \
      $port $direction $flat_setup [lindex $model_figures 0] $flat_hold [lindex $model_figures 1]]
  }
}
close $stream

foreach line $differ {
  puts $line
}
set worst_text [expr {$worst == Inf ? "timed on one side only" : [format "%.2f ps" $worst]}]
puts [format "Model check %s: %d ports compared, %d timed flat, worst difference %s (%s)" \
  $label $compared $timed $worst_text $worst_at]
if {[llength $differ]} {
  puts "MODEL CHECK FAIL $label: [llength $differ] ports differ by more than $tolerance ps"
  exit 1
}
puts "MODEL CHECK PASS $label"

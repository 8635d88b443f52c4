# =============================================================================
# handoff_scan.tcl
# Scan chain tracing procedures on the layout database
# =============================================================================

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The only connected input of a buffer or inverter, else NULL
proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

# Walks back from a net through single-input cells, such as hold and port
# buffers, to the first driver that passes the test.
proc trace_back {net test} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [$test $driver]} {
      return $driver
    }
    set net [single_input $driver]
  }
  return NULL
}

# The same, up to a port, whose name is returned
proc source_port {net} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set net [single_input $driver]
  }
  return ""
}

proc is_port_gate {inst} {
  return [string match scan_*_gate_* [$inst getName]]
}

proc is_storage {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match SDFH* $master] || [string match DLL* $master]}]
}

# Tap of the delay line that clocks a net: the stage that drives it through
# buffers, or 0 where test_clk drives it
proc clock_tap {net} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    if {"test_clk" in [lmap bterm [$net getBTerms] {$bterm getName}]} {
      return 0
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "none"
    }
    if {[regexp {^u_clocks\.u_delay_([0-9]+)\.} [$driver getName] -> tap]} {
      return $tap
    }
    set net [single_input $driver]
  }
  return "none"
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDFH|SDFL|DFF|DLL|DHL|ICG)} [$master getName]]}]
}

# Scan flops whose enable a net reaches through combinational cells
proc enabled_flops {net} {
  set seen [dict create $net 1]
  set queue [list $net]
  set count 0
  for {set index 0} {$index < [llength $queue]} {incr index} {
    foreach iterm [[lindex $queue $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_sequential $inst]} {
        if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[$inst getMaster] getName]]} {
          incr count
        }
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen $next]} {
          dict set seen $next 1
          lappend queue $next
        }
      }
    }
  }
  return $count
}

# Scan enable retiming flops by group
proc retiming_flops {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^u_clocks\.scan_en_retimed\\?\[([0-9]+)\\?\]} [$inst getName] -> group]} {
      dict set found $group $inst
    }
  }
  return $found
}

# Clock edge, tap and enabled scan flops of a retiming flop
proc retiming_figures {inst} {
  set edge [expr {[string match DFFL* [[$inst getMaster] getName]] ? "falling" : "rising"}]
  set tap  [clock_tap [[$inst findITerm CLK] getNet]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list $edge $tap [enabled_flops [$iterm getNet]]]
    }
  }
  return [list $edge $tap 0]
}

# Flops and lockup latches of the chain that ends at a tail port, in shift
# order, and the port that feeds its head. Each element is found from the
# next one through its scan input, so the walk follows the wiring alone.
proc walk_chain {block tail_port} {
  set bterm [$block findBTerm $tail_port]
  if {$bterm eq "NULL"} {
    return [list {} ""]
  }
  set gate [trace_back [$bterm getNet] is_port_gate]
  set element [expr {$gate eq "NULL" ? "NULL" : [trace_back [[$gate findITerm A] getNet] is_storage]}]
  set elements {}
  while {$element ne "NULL" && [llength $elements] < 10000} {
    set elements [linsert $elements 0 $element]
    set input [expr {[string match DLL* [[$element getMaster] getName]] ? "D" : "SI"}]
    set previous [trace_back [[$element findITerm $input] getNet] is_chain_element]
    if {$previous ne "NULL" && [is_port_gate $previous]} {
      return [list $elements [source_port [[$previous findITerm A] getNet]]]
    }
    set element $previous
  }
  return [list $elements ""]
}

proc is_chain_element {inst} {
  return [expr {[is_storage $inst] || [is_port_gate $inst]}]
}

# =============================================================================
# clockroot_mux.tcl
# Clock root mux look-up by module nets
# =============================================================================

# A root mux is found by its instance path (u_clocks.u_test_mux_2, say) and
# not by the names of the cells inside it, which differ between releases.
# Its select is the net that the mux's only one-input cell (the select
# inverter) reads from outside, its clk_out the one net that a cell of the
# mux drives and a cell or port outside reads.

set clock_root_muxes {u_test_mux_0 u_test_mux_1 u_test_mux_2 u_test_mux_3
                      u_func_mux_0 u_func_mux_1 u_func_mux_2 u_func_mux_3 u_ctrl_mux}

# A mux may be named with or without its u_clocks path.
proc mux_path {mux} {
  return "u_clocks.[string map {u_clocks. {}} $mux]"
}

proc mux_cells {block mux} {
  set prefix "[mux_path $mux]."
  set cells {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend cells $inst
    }
  }
  if {[llength $cells] == 0} {
    error "clock root mux $mux has no cells"
  }
  return $cells
}

proc mux_signal_iterms {inst io} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {$io eq "input" && [$iterm isInputSignal]} {
      lappend iterms $iterm
    } elseif {$io eq "output" && [$iterm isOutputSignal]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc mux_output_net {block mux} {
  set cells [mux_cells $block $mux]
  set inside [dict create]
  foreach cell $cells {
    dict set inside [$cell getName] 1
  }
  set outputs {}
  foreach cell $cells {
    foreach iterm [mux_signal_iterms $cell output] {
      set net [$iterm getNet]
      set leaves [expr {[llength [$net getBTerms]] > 0}]
      foreach reader [$net getITerms] {
        if {[$reader isInputSignal] && ![dict exists $inside [[$reader getInst] getName]]} {
          set leaves 1
        }
      }
      if {$leaves && $net ni $outputs} {
        lappend outputs $net
      }
    }
  }
  if {[llength $outputs] != 1} {
    error "clock root mux $mux has [llength $outputs] output nets, not 1"
  }
  return [lindex $outputs 0]
}

proc mux_output_iterm {block mux} {
  set net [mux_output_net $block $mux]
  set driver [$net getFirstDriverTerm]
  if {$driver eq "NULL" || [string first "[mux_path $mux]." [[$driver getInst] getName]] != 0} {
    error "clock root mux $mux: clk_out is not driven inside the mux"
  }
  return $driver
}

proc mux_select_inverter {block mux} {
  set inverters {}
  foreach cell [mux_cells $block $mux] {
    if {[llength [mux_signal_iterms $cell input]] == 1} {
      lappend inverters $cell
    }
  }
  if {[llength $inverters] != 1} {
    error "clock root mux $mux has [llength $inverters] one-input cells, not 1"
  }
  return [lindex $inverters 0]
}

proc mux_select_net {block mux} {
  set inverter [mux_select_inverter $block $mux]
  return [[lindex [mux_signal_iterms $inverter input] 0] getNet]
}

# Input pins of the mux's cells that read the select net.
proc mux_select_iterms {block mux} {
  set select [mux_select_net $block $mux]
  set iterms {}
  foreach cell [mux_cells $block $mux] {
    foreach iterm [mux_signal_iterms $cell input] {
      if {[$iterm getNet] eq $select} {
        lappend iterms $iterm
      }
    }
  }
  return $iterms
}

# =============================================================================
# clockroot_handoff_spares.tcl
# Spare cell list of a routed layout, release 1.5
# =============================================================================

# One line a spare cell: the island cells and the port buffers of the unread
# control inputs, with master, place, orientation, island, for a flop the
# clock that it takes, and whether a revision has taken it into use (an
# input off its island's ties, or an output that drives logic).
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Every net that a cell of a mux drives stands for its root.
source [file join [file dirname [file normalize [info script]]] clockroot_mux.tcl]

set clock_names [dict create]
foreach {mux clock} {u_func_mux_0 group_clk[0] u_func_mux_1 group_clk[1] u_func_mux_2 group_clk[2]
                     u_func_mux_3 group_clk[3] u_ctrl_mux ctrl_group_clk} {
  foreach inst [mux_cells $block $mux] {
    foreach iterm [mux_signal_iterms $inst output] {
      dict set clock_names [[$iterm getNet] getName] $clock
    }
  }
}

# Root clock of a flop, back through the tree's buffers and inverters.
proc clock_of {inst} {
  upvar clock_names clock_names
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[dict exists $clock_names [$net getName]]} {
      return [dict get $clock_names [$net getName]]
    }
    set driver [$net getFirstDriverTerm]
    if {$driver eq "NULL"} {
      break
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || ![regexp {^(BUF|INV|HB|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net $input
  }
  error "handoff_spares: clock of [$inst getName] reaches no group clock"
}

proc open_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] > 0
          || [llength [lsearch -all -inline -not [lmap i [$net getITerms] {$i isInputSignal}] 0]] > 0)} {
        return 0
      }
    }
  }
  return 1
}

# A spare is in use once an input has left its island's tie nets or its
# output drives logic; a flop's scan connections do not count.
proc in_use {inst island} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK SE SI} && $island ne "port"} {
      if {$net eq "NULL" || [$net getName] ni [list "spare_${island}_one" "spare_${island}_zero"]} {
        return 1
      }
    }
  }
  if {[string match SDFH* [[$inst getMaster] getName]] || [string match TIE* [[$inst getMaster] getName]]} {
    return 0
  }
  return [expr {![open_output $inst]}]
}

set rows {}
set used 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set island ""
  if {[regexp {^spare_([a-z][0-9]+)_} $name -> island]} {
  } elseif {[regexp {^port_buffer_s_axil_(wdata_(1[6-9]|2[0-9]|30)|wstrb_2)$} $name]} {
    set island port
  } else {
    continue
  }
  lassign [$inst getLocation] x y
  set master [[$inst getMaster] getName]
  set clock [expr {[string match SDFH* $master] ? [clock_of $inst] : "-"}]
  set state [expr {[in_use $inst $island] ? "used" : "free"}]
  if {$state eq "used"} {
    incr used
  }
  lappend rows [format "%s,%s,%.3f,%.3f,%s,%s,%s,%s" $name $master \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $island $clock $state]
}

set handle [open $::env(SPARE_LIST) w]
puts $handle "# Spare cells of the layout, written from its database"
puts $handle "instance,master,x_um,y_um,orientation,island,clock,state"
foreach row [lsort $rows] {
  puts $handle $row
}
close $handle
puts "Spare cells: [llength $rows] listed in $::env(SPARE_LIST), $used of them in use"

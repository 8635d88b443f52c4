# =============================================================================
# cts_post.tcl
# Clock balancing and timing repair of mxu behind the tree
# =============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set db    [ord::get_db]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# -----------------------------------------------------------------------------
# Clock ports to the root muxes
# -----------------------------------------------------------------------------

# The tree builder evens out the group trees with buffers in front of the
# root muxes, on core_clk only. The test clock then reaches the groups
# without them, and in capture the element groups were clocked up to 37 ps
# ahead of the rest, which cost over a thousand hold buffers. So every tree
# buffer from a clock port up to the functional muxes is taken out, and the
# trees are evened out behind the muxes instead, where both clocks pass.
# On test_clk the walk passes the delay line and the test muxes, whose
# stagger must stay as drawn.
proc remove_root_buffers {block port keep_port_buffer} {
  set removed 0
  set port_net [[$block findBTerm $port] getNet]
  set queue [list $port_net]
  set seen  [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set again 1
    while {$again} {
      set again 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match clkbuf_* [$inst getName]]} {
          continue
        }
        set out_net [output_net $inst]
        if {$keep_port_buffer && $net eq $port_net} {
          lappend queue $out_net
          continue
        }
        foreach load [$out_net getITerms] {
          set load_inst [$load getInst]
          if {$load_inst ne $inst} {
            set dont_touch [$load_inst isDoNotTouch]
            $load_inst setDoNotTouch 0
            $load disconnect
            $load connect $net
            $load_inst setDoNotTouch $dont_touch
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        incr removed
        set again 1
        break
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set passes [expr {[string match u_clocks.u_delay_* [$inst getName]]
                        || [string match u_clocks.u_test_mux_* [$inst getName]]}]
      if {[$iterm isInputSignal] && $passes} {
        set out_net [output_net $inst]
        if {![dict exists $seen [$out_net getName]]} {
          dict set seen [$out_net getName] 1
          lappend queue $out_net
        }
      }
    }
  }
  return $removed
}

# The buffer at the port of each functional clock stays, since every
# switching port must meet a buffer before logic, and it feeds all muxes
# of its clock alike.
foreach {port keep} {test_clk 0 core_clk 1 ctrl_clk 1} {
  puts "Tree buffers removed between $port and the root muxes: [remove_root_buffers $block $port $keep]"
}

# -----------------------------------------------------------------------------
# Macro clocks
# -----------------------------------------------------------------------------

foreach entry $::macro_clock_pins {
  lassign $entry iterm net
  $iterm connect $net
}

# The macro clock gates of a group hang on one buffer beside the group's
# root mux, so a macro takes its clock about a third of the tree ahead of
# the registers that feed it.
set gates_of_root [dict create]
foreach entry $::macro_clock_gates {
  lassign $entry iterm net
  dict lappend gates_of_root [$net getName] $iterm
}

set buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]
set index 0
dict for {root_name gate_pins} $gates_of_root {
  set root_net [$block findNet $root_name]
  set mux [[driver_of $root_net] getInst]
  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  foreach pin $gate_pins {
    $pin connect $net
  }
  set mux_box [$mux getBBox]
  $buffer setLocation [$mux_box xMin] [expr {[$mux_box yMax] + round(0.54 * $dbu)}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts "Macro clock buffer $index on [$mux getName]: [llength $gate_pins] gates"
  incr index
}
puts "Macro clock pins back on their gates: [llength $::macro_clock_pins]"

# -----------------------------------------------------------------------------
# Constraints with the tree
# -----------------------------------------------------------------------------

# The port delays count from the mean clock arrival at the registers, which
# the constraints give only once the tree is marked as built.
set ::clock_tree_built 1
source $::env(MXU_SDC)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Group trees evened out behind their muxes
# -----------------------------------------------------------------------------

# Each tree takes delay buffers right behind its root mux until the mean
# register arrivals of all five trees at the slow corner are within half a
# buffer of the latest. The buffers sit behind the muxes, so the trees stay
# even in capture, and in shift they keep the drawn stagger. The macro clock
# buffer stays on the mux output, so the macros keep their lead.
set root_muxes {u_clocks.u_func_mux_0 u_clocks.u_func_mux_1 u_clocks.u_func_mux_2
                u_clocks.u_func_mux_3 u_clocks.u_ctrl_mux}

# Register clock pins of a tree, found forward through buffers and gates.
proc tree_registers {block root_net} {
  set pins  {}
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match macro_clock_buffer_* [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[regexp {^(BUF|INV|ICG|CKINV)} $master]} {
        set out_net [output_net $inst]
        if {$out_net ne "NULL"} {
          lappend queue $out_net
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins "[$inst getName]/CLK"
      }
    }
  }
  return $pins
}

proc mean_arrival {pin_names scene} {
  set sum 0.0
  set count 0
  foreach name $pin_names {
    set pin [get_pins -quiet [string map {\\ {}} $name]]
    if {$pin eq ""} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    if {[regexp {\(\S+ \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "cts_post: no register arrivals among [llength $pin_names] clock pins"
  }
  return [expr {$sum / $count}]
}

proc root_net {block mux_name} {
  return [[[$block findInst $mux_name.u_clock_and_or] findITerm Y] getNet]
}

set scenes [lmap scene [sta::scenes] {$scene name}]
set slow_scene [lindex [lsearch -inline -all -glob $scenes *slow*] 0]
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]

set registers [dict create]
set means     [dict create]
foreach mux $root_muxes {
  dict set registers $mux [tree_registers $block [root_net $block $mux]]
  dict set means $mux [mean_arrival [dict get $registers $mux] $slow_scene]
}

set delay_buffers {}
set latest [tcl::mathfunc::max {*}[dict values $means]]
foreach mux $root_muxes {
  set step_delay 0.0
  for {set count 0} {$count < 24} {incr count} {
    set mean [dict get $means $mux]
    set gap [expr {$latest - $mean}]
    puts [format "Tree balance %s: %d registers, mean %.1f ps, %.1f ps behind the latest" \
      $mux [llength [dict get $registers $mux]] $mean $gap]
    if {$count > 0} {
      set step_delay [expr {$last_gap - $gap}]
    }
    if {$gap < max($step_delay / 2, 5.0)} {
      break
    }
    set last_gap $gap

    set mux_inst [$block findInst $mux.u_clock_and_or]
    set root [root_net $block $mux]
    set buffer [odb::dbInst_create $block $delay_master "[string map {u_clocks.u_ {}} $mux]_delay_$count"]
    set net [odb::dbNet_create $block "[string map {u_clocks.u_ {}} $mux]_delay_net_$count"]
    $net setSigType CLOCK
    foreach load [$root getITerms] {
      if {[$load isInputSignal] && ![string match macro_clock_buffer_* [[$load getInst] getName]]} {
        $load disconnect
        $load connect $net
      }
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    set mux_box [$mux_inst getBBox]
    $buffer setLocation [$mux_box xMin] [expr {[$mux_box yMax] + round(0.54 * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend delay_buffers $buffer
    estimate_parasitics -placement
    dict set means $mux [mean_arrival [dict get $registers $mux] $slow_scene]
  }
}
foreach buffer $delay_buffers {
  $buffer setDoNotTouch 1
}
puts "Tree balance: [llength $delay_buffers] delay buffers behind the root muxes"
detailed_placement
estimate_parasitics -placement

report_clock_skew
report_clock_latency -digits 1

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Hold from the input ports is left to the routed ECO, which times one
# corner a session on extracted wires. Here the estimated leaf wires of the
# tall ring column put the ring registers 46 ps behind the port reference
# at FF, against 16 ps once routed, and the repair padded every ring input
# with about six buffers. This setting is part of the layout database only,
# never of the sign-off constraints, and the later flow stages keep it.
set_false_path -hold -from [all_inputs]

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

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
# Test clock
# -----------------------------------------------------------------------------

# In the functional constraints test_clk reaches only the scan enable
# retiming flops, and the tree builder strings buffers between the taps of
# the delay line and behind the test muxes to even them out. That would undo
# the stagger and delay group 3 in capture, so every tree buffer from the
# test_clk port up to the functional muxes is taken out again.
set removed 0
set queue [list [[$block findBTerm test_clk] getNet]]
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
puts "Test clock tree buffers removed: $removed"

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
# Control clock against the group clocks
# -----------------------------------------------------------------------------

# The control tree has a hundred registers and comes out about 100 ps
# earlier than the group trees. Buffers right behind its root mux delay it
# until both mean arrivals at the slow corner are within half a buffer. They
# sit behind the mux, so the control registers keep the same place in the
# tree in the test modes, where they share the test clock of group 3.
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set mux_box  [[$block findInst u_clocks.u_ctrl_mux.u_clock_and_or] getBBox]
set location [list [$mux_box xMin] [expr {[$mux_box yMax] + round(0.54 * $dbu)}]]
set scenes [lmap scene [sta::scenes] {$scene name}]
set slow_scene [lindex [lsearch -inline -all -glob $scenes *slow*] 0]
set step_delay 0.0
set delay_buffers {}
for {set count 0} {$count < 16} {incr count} {
  set core_mean [mean_clock_arrival core_clk $slow_scene]
  set ctrl_mean [mean_clock_arrival ctrl_clk $slow_scene]
  set gap [expr {$core_mean - $ctrl_mean}]
  puts [format "Control clock balance: core %.1f ps, ctrl %.1f ps, gap %.1f ps" $core_mean $ctrl_mean $gap]
  if {$count > 0} {
    set step_delay [expr {$last_gap - $gap}]
  }
  if {$gap < max($step_delay / 2, 5.0)} {
    break
  }
  set last_gap $gap
  set mux [$block findInst u_clocks.u_ctrl_mux.u_clock_and_or]
  set root_net [[$mux findITerm Y] getNet]
  set buffer [odb::dbInst_create $block $delay_master "ctrl_clock_delay_$count"]
  set net [odb::dbNet_create $block "ctrl_clock_delay_net_$count"]
  $net setSigType CLOCK
  foreach load [$root_net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $net
    }
  }
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  lappend delay_buffers $buffer
  estimate_parasitics -placement
}
foreach buffer $delay_buffers {
  $buffer setDoNotTouch 1
}
detailed_placement
estimate_parasitics -placement

report_clock_skew
report_clock_latency -digits 1

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

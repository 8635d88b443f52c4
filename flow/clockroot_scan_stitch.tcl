# =============================================================================
# clockroot_scan_stitch.tcl
# Scan chains, lockup latches and scan enable trees, release 1.5
# =============================================================================

# Runs after global placement, so that chains follow the cells' places.
# Groups are joined in shift order g0 to g3, each group ordered along a
# serpentine of horizontal bands (lsort is stable, so the second sort keeps
# the first order within a band), and the whole sequence is cut into chains
# of equal length.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set chain_count   16
set band_height   5.4
set tree_tile     15.0
set tree_fanout   24

set latch_master  [$db findMaster DLLx1_ASAP7_75t_R]
set and_master    [$db findMaster AND2x2_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set root_buffer_master [$db findMaster BUFx12f_ASAP7_75t_R]

# -----------------------------------------------------------------------------
# Group clocks and scan enables
# -----------------------------------------------------------------------------

source $::env(MXU_FLOW_DIR)/clockroot_mux.tcl

set clock_of_group  [dict create]
set enable_of_group [dict create]
for {set group 0} {$group < 4} {incr group} {
  dict set clock_of_group $group [mux_output_net $block u_func_mux_$group]
  dict set enable_of_group $group [mux_select_net $block u_test_mux_$group]
}
set test_mode_net [[$block findBTerm test_mode] getNet]

# The gates that retime and enable each group's scan enable drive the test
# mux select at the clock root. Global placement draws them towards the
# scan enable pins of their group, which left a one-fold inverter driving
# 70 um back to the mux. They are moved beside their test mux, with the
# cells of their cone that drive nothing else, and the tree buffer below
# starts from there.
proc single_load_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return NULL
  }
  set driver NULL
  set loads 0
  foreach net_iterm [$net getITerms] {
    if {[$net_iterm isOutputSignal]} {
      set driver [$net_iterm getInst]
    } elseif {[$net_iterm isInputSignal]} {
      incr loads
    }
  }
  if {$driver eq "NULL" || $loads != 1 || [[$driver getMaster] isBlock]} {
    return NULL
  }
  return $driver
}

for {set group 0} {$group < 4} {incr group} {
  set select [mux_select_inverter $block u_test_mux_$group]
  set source [[dict get $enable_of_group $group] getFirstDriverTerm]
  if {$source eq "NULL"} {
    error "scan_stitch: scan enable $group has no driver"
  }
  set cone [list [$source getInst]]
  for {set index 0} {$index < [llength $cone] && [llength $cone] < 6} {incr index} {
    foreach iterm [[lindex $cone $index] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        set driver [single_load_driver $iterm]
        if {$driver ne "NULL" && [lsearch -exact $cone $driver] < 0} {
          lappend cone $driver
        }
      }
    }
  }
  set box [$select getBBox]
  foreach inst $cone {
    $inst setLocation [$box xMin] [expr {[$box yMax] + [$box getDY]}]
    $inst setPlacementStatus PLACED
  }
  puts "Scan enable $group gates beside the test mux: [lmap inst $cone {$inst getName}]"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# New cells start at a given place; detailed placement legalizes them.
proc new_cell {master name location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# The scan enable port now meets the retiming flops beside the clock root
# only a few microns away, and the flow buffers no port that is held by
# case analysis. Every switching port must meet a buffer before logic, so
# one is put at this port, and kept from the buffer removal of the repair.
set scan_en_net [[$block findBTerm scan_en] getNet]
set scan_en_buffer [new_cell $buffer_master scan_en_port_buffer [pin_center [$block findBTerm scan_en]]]
set scan_en_loads [new_net scan_en_port]
foreach iterm [$scan_en_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $scan_en_loads
  }
}
[$scan_en_buffer findITerm A] connect $scan_en_net
[$scan_en_buffer findITerm Y] connect $scan_en_loads
$scan_en_buffer setDoNotTouch 1

# -----------------------------------------------------------------------------
# Scan order
# -----------------------------------------------------------------------------

set band [expr {round($band_height * $dbu)}]
set order {}
for {set group 0} {$group < 4} {incr group} {
  set members {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set property [odb::dbIntProperty_find $inst scan_group]
    if {$property eq "NULL"} {
      error "scan_stitch: [$inst getName] has no scan group"
    }
    if {[$property getValue] != $group} {
      continue
    }
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend members [list $row $key [$inst getName] $inst]
  }
  set members [lsort -integer -index 1 $members]
  set members [lsort -integer -index 0 $members]
  foreach member $members {
    lappend order [list [lindex $member 3] $group]
  }
}

set flop_count [llength $order]
if {$flop_count < $chain_count} {
  error "scan_stitch: only $flop_count scan flops"
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

set chain_file [open $::env(RESULTS_DIR)/mxu_scan_chains.txt w]
puts $chain_file "# chain position instance group inverted"
puts $chain_file "# instance: name in the netlist without escapes"
puts $chain_file "# inverted: 1 where QN holds the complement of the bit shifted in at scan_in"

set latches 0
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [expr {($chain + 1) * $flop_count / $chain_count}]
  set members [lrange $order $first [expr {$last - 1}]]
  set first $last

  # Head: scan_in gated by test_mode next to its pin, then a lockup latch on
  # the group 0 clock where the chain starts in a later group, because the
  # tester launches on the undelayed edge.
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [new_net "scan_in\[$chain\]"]
    $scan_in connect $in_net
  }
  set head_gate [new_cell $and_master "scan_in_gate_$chain" [pin_center $scan_in]]
  [$head_gate findITerm A] connect $in_net
  [$head_gate findITerm B] connect $test_mode_net
  set shift_net [new_net "scan_in_gated_$chain"]
  [$head_gate findITerm Y] connect $shift_net
  $head_gate setDoNotTouch 1

  set previous_group 0
  set previous_inst $head_gate
  set inverted 0
  set position 0
  foreach member $members {
    lassign $member inst group
    if {$group != $previous_group} {
      set latch [new_cell $latch_master "scan_lockup_${chain}_${position}" [center $previous_inst]]
      [$latch findITerm D] connect $shift_net
      [$latch findITerm CLK] connect [dict get $clock_of_group $previous_group]
      set shift_net [new_net "scan_lockup_${chain}_${position}_q"]
      [$latch findITerm Q] connect $shift_net
      $latch setDoNotTouch 1
      puts $chain_file "$chain $position [string map {\\ {}} [$latch getName]] $previous_group $inverted"
      incr latches
      incr position
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $shift_net
    set shift_net [[$inst findITerm QN] getNet]
    set inverted [expr {1 - $inverted}]
    puts $chain_file "$chain $position [string map {\\ {}} [$inst getName]] $group $inverted"
    set previous_group $group
    set previous_inst $inst
    incr position
  }

  # Tail: the tied-off scan_out is cut loose and driven by the last QN, gated
  # by test_mode next to its pin.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  set tail_gate [new_cell $and_master "scan_out_gate_$chain" [pin_center $scan_out]]
  [$tail_gate findITerm A] connect $shift_net
  [$tail_gate findITerm B] connect $test_mode_net
  set out_net [new_net "scan_out_gated_$chain"]
  [$tail_gate findITerm Y] connect $out_net
  $scan_out connect $out_net
  $tail_gate setDoNotTouch 1

  # The tie cell and any port buffer that fed scan_out go with their net.
  while {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    set driver "NULL"
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    odb::dbNet_destroy $tie_net
    set tie_net "NULL"
    if {$driver ne "NULL"} {
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
      if {[llength $inputs] == 1} {
        set tie_net [lindex $inputs 0]
      }
    }
  }

  puts [format "Scan chain %2d: %4d flops" $chain [llength $members]]
}
close $chain_file
puts "Scan flops: $flop_count in $chain_count chains, lockup latches: $latches"

# -----------------------------------------------------------------------------
# Scan enable trees
# -----------------------------------------------------------------------------

# Each group's SE pins are split into tiles, with a buffer at the middle of
# each tile. Where a group has more tiles than one buffer should drive, the
# tile buffers get a second level on tiles three times as large. A dense
# tile holds over a hundred flops, which one buffer drives with a slew far
# over the library limit, so a tile is cut into runs of at most the tree
# fanout along its rows.
set tile [expr {round($tree_tile * $dbu)}]
for {set group 0} {$group < 4} {incr group} {
  set root_net [dict get $enable_of_group $group]
  set tiles [dict create]
  foreach member $order {
    lassign $member inst flop_group
    if {$flop_group != $group} {
      continue
    }
    lassign [center $inst] x y
    dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" [$inst findITerm SE]
  }

  set level 0
  while {[dict size $tiles] > 0} {
    set drivers {}
    set next_tiles [dict create]
    set index 0
    set runs {}
    foreach key [lsort [dict keys $tiles]] {
      set ranked {}
      foreach load [dict get $tiles $key] {
        lassign [center [$load getInst]] x y
        lappend ranked [list [expr {$y / $band}] $x $load]
      }
      set ranked [lsort -integer -index 0 [lsort -integer -index 1 $ranked]]
      for {set first 0} {$first < [llength $ranked]} {incr first $tree_fanout} {
        set run [lrange $ranked $first [expr {$first + $tree_fanout - 1}]]
        lappend runs [list $key [lmap entry $run {lindex $entry 2}]]
      }
    }
    foreach run $runs {
      lassign $run key loads
      set sum_x 0
      set sum_y 0
      foreach load $loads {
        lassign [center [$load getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set middle [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
      set buffer [new_cell $buffer_master "scan_enable_${group}_buffer_${level}_${index}" $middle]
      set net [new_net "scan_enable_${group}_net_${level}_${index}"]
      [$buffer findITerm Y] connect $net
      foreach load $loads {
        $load disconnect
        $load connect $net
      }
      lassign $key tile_x tile_y
      dict lappend next_tiles "[expr {$tile_x / 3}] [expr {$tile_y / 3}]" [$buffer findITerm A]
      lappend drivers [$buffer findITerm A]
      incr index
    }
    incr level
    if {[llength $drivers] <= $tree_fanout} {
      # The scan enable comes from a small gate at the clock root, so a
      # strong buffer beside it drives the top of the tree.
      set source [[$root_net getFirstDriverTerm] getInst]
      set root_buffer [new_cell $root_buffer_master "scan_enable_${group}_root" [center $source]]
      set top_net [new_net "scan_enable_${group}_top"]
      [$root_buffer findITerm A] connect $root_net
      [$root_buffer findITerm Y] connect $top_net
      foreach input $drivers {
        $input connect $top_net
      }
      break
    }
    set tiles $next_tiles
  }
  puts "Scan enable $group: [llength $drivers] top buffers, $level levels"
}

# -----------------------------------------------------------------------------
# Supplies of the added cells
# -----------------------------------------------------------------------------

global_connect

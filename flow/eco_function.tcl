# =============================================================================
# eco_function.tcl
# Functional ECO edit of the routed mxu
# =============================================================================

# Applies the logic change that scripts/eco_logic.py derived to the routed
# database of the frozen release. Start cells keep their places. New cells go
# beside their fan-in and fan-out, new flops become scan flops on a leaf of
# their group's clock tree and join the nearest chains, and the cone that the
# rewired pins left behind is swept. Every net whose pins changed loses its
# wires for the router.

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# One record a line: the prefix of new names, the new cells with their pins
# and nets, and the rewired pins.
set prefix ""
set cells {}
set rewires {}
set handle [open $::env(ECO_CHANGE)]
while {[gets $handle line] >= 0} {
  switch -- [lindex $line 0] {
    prefix {
      set prefix [lindex $line 1]
    }
    cell {
      lassign $line kind name master register
      lappend cells [dict create name $name master $master register $register pins [lrange $line 4 end]]
    }
    rewire {
      lassign $line kind instance pin net
      lappend rewires [dict create instance $instance pin $pin net $net]
    }
  }
}
close $handle

set report [open $::env(ECO_REPORT) w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}

# -----------------------------------------------------------------------------
# Start state
# -----------------------------------------------------------------------------

# Fill cells are taken out for the new cells and put back by the router step.
remove_fillers

set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
note "Start cells without fill: [dict size $start_places]"

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco_function: no net $name in the layout"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set touched_nets [dict create]
proc touch {net} {
  global touched_nets
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched_nets [$net getName] 1
  }
}

# -----------------------------------------------------------------------------
# New cells and nets
# -----------------------------------------------------------------------------

# Plain flops of the netlist become their scan twins, as at the floorplan.
proc layout_master {name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive threshold]} {
    set name "SDFHx${drive}_ASAP7_75t_${threshold}"
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco_function: library cell $name not loaded"
  }
  return $master
}

set new_cells {}
set new_flops {}
set clock_root [dict create]
foreach cell $cells {
  set name [dict get $cell name]
  if {[$block findInst $name] ne "NULL"} {
    error "eco_function: cell $name exists already"
  }
  # Register names keep the escaped brackets of the start cells.
  set inst [odb::dbInst_create $block [layout_master [dict get $cell master]] [string map {[ \\[ ] \\]} $name]]
  lappend new_cells $inst
  odb::dbIntProperty_create $inst eco_added 1
  if {[dict get $cell register]} {
    lappend new_flops $inst
  }
  dict for {pin net_name} [dict get $cell pins] {
    if {[dict get $cell register] && $pin eq "CLK"} {
      dict set clock_root $name [find_net $net_name]
      continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      if {![string match "${prefix}_*" $net_name]} {
        error "eco_function: no net $net_name in the layout"
      }
      set net [odb::dbNet_create $block $net_name]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco_function: [dict get $cell master] has no pin $pin"
    }
    $iterm connect $net
    touch $net
  }
}
note "Cells added by the logic change: [llength $new_cells], flops: [llength $new_flops]"

# -----------------------------------------------------------------------------
# Rewired pins
# -----------------------------------------------------------------------------

set old_nets {}
foreach entry $rewires {
  set inst [$block findInst [dict get $entry instance]]
  if {$inst eq "NULL"} {
    error "eco_function: no cell [dict get $entry instance]"
  }
  set iterm [$inst findITerm [dict get $entry pin]]
  set old_net [$iterm getNet]
  set new_net [find_net [dict get $entry net]]
  $iterm disconnect
  $iterm connect $new_net
  lappend old_nets $old_net
  touch $old_net
  touch $new_net
  note "Rewired [dict get $entry instance]/[dict get $entry pin]: [$old_net getName] -> [$new_net getName]"
}

# -----------------------------------------------------------------------------
# Dead cone
# -----------------------------------------------------------------------------

# A logic cell, buffer or inverter whose outputs drive nothing is removed,
# and the drivers of its inputs are looked at again.
proc sweepable {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$inst isDoNotTouch] || [string match SDF* $name] || [string match DFF* $name]
      || [string match DLL* $name] || [string match ICG* $name] || [string match TAPCELL* $name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}

set removed {}
set queue $old_nets
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[catch {$net getName}]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    continue
  }
  set inst [$driver getInst]
  if {![sweepable $inst]} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      if {[llength [$pin_net getITerms]] == 0 && [llength [$pin_net getBTerms]] == 0} {
        odb::dbNet_destroy $pin_net
      }
    } else {
      lappend inputs $pin_net
    }
  }
  lappend removed "[$inst getName] [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  foreach input $inputs {
    touch $input
    lappend queue $input
  }
}
note "Cells removed from the old cone: [llength $removed]"
foreach entry $removed {
  note "  removed $entry"
}

# -----------------------------------------------------------------------------
# Places
# -----------------------------------------------------------------------------

# Each new cell starts at the mean place of the cells that it connects to,
# new ones included, found by a few rounds of averaging.
set place [dict create]
foreach inst $new_cells {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend neighbours [$other getInst]
      }
    }
  }
  dict set place $inst [lsort -unique $neighbours]
}

set position [dict create]
foreach inst $new_cells {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach other [dict get $place $inst] {
    if {[lsearch -exact $new_cells $other] < 0} {
      lassign [center $other] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    set die [$block getDieArea]
    dict set position $inst [list [expr {([$die xMax]) / 2.0}] [expr {([$die yMax]) / 2.0}]]
  } else {
    dict set position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [dict get $place $inst] {
      if {[dict exists $position $other]} {
        lassign [dict get $position $other] x y
      } else {
        lassign [center $other] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      dict set position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_cells {
  lassign [dict get $position $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Start cells are locked, so legalization moves only the new ones.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set largest 0.0
foreach inst $new_cells {
  lassign [dict get $position $inst] x y
  lassign [center $inst] placed_x placed_y
  set distance [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
  set largest [expr {max($largest, $distance)}]
}
note [format "New cells legalized, largest move from the mean place %.2f um" $largest]

# -----------------------------------------------------------------------------
# Clock tree leaves
# -----------------------------------------------------------------------------

# The flops of a group clock hang on the buffers of its tree. A new flop
# takes the leaf whose buffer stands nearest to it.
proc tree_leaves {root} {
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "A"} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc distance {inst net} {
  set driver [driver_of $net]
  lassign [center $inst] x y
  lassign [center [$driver getInst]] driver_x driver_y
  return [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
}

set leaves_of_root [dict create]
foreach flop $new_flops {
  set root [dict get $clock_root [string map {\\ {}} [$flop getName]]]
  if {![dict exists $leaves_of_root [$root getName]]} {
    dict set leaves_of_root [$root getName] [tree_leaves $root]
  }
  set best NULL
  foreach leaf [dict get $leaves_of_root [$root getName]] {
    if {$best eq "NULL" || [distance $flop $leaf] < [distance $flop $best]} {
      set best $leaf
    }
  }
  if {$best eq "NULL"} {
    error "eco_function: clock [$root getName] of [$flop getName] has no tree leaf"
  }
  [$flop findITerm CLK] connect $best
  touch $best
  note [format "Clock of %s: leaf %s, buffer %.1f um away" [$flop getName] [$best getName] \
    [expr {[distance $flop $best] / double($dbu)}]]
}

# -----------------------------------------------------------------------------
# Scan groups and enables
# -----------------------------------------------------------------------------

# The group of a new flop is that of the start flops on the same tree.
proc group_of_leaf {net} {
  foreach iterm [$net getITerms] {
    set property [odb::dbIntProperty_find [$iterm getInst] scan_group]
    if {$property ne "NULL"} {
      return [$property getValue]
    }
  }
  return -1
}

set group_of [dict create]
foreach flop $new_flops {
  set group [group_of_leaf [[$flop findITerm CLK] getNet]]
  if {$group < 0} {
    error "eco_function: no scan group on the clock leaf of [$flop getName]"
  }
  dict set group_of [$flop getName] $group
  odb::dbIntProperty_create $flop scan_group $group

  set best NULL
  foreach buffer [$block getInsts] {
    if {![string match "scan_enable_${group}_buffer_0_*" [$buffer getName]]} {
      continue
    }
    set net [[$buffer findITerm Y] getNet]
    if {$best eq "NULL" || [distance $flop $net] < [distance $flop $best]} {
      set best $net
    }
  }
  if {$best eq "NULL"} {
    error "eco_function: no scan enable buffer of group $group"
  }
  [$flop findITerm SE] connect $best
  touch $best
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

# Each new flop goes into a chain right after the nearest start flop of its
# group whose successor is in the same group, so no lockup latch is needed.
# A chain takes new flops only while it stays within eight flops of the
# shortest chain, two inside the bar of ten.
set chains [dict create]
set handle [open $::env(ECO_CHAINS_IN)]
set header {}
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line]} {
    lappend header $line
    continue
  }
  lassign $line chain position name group inverted
  dict lappend chains $chain [list $name $group]
}
close $handle

set spread_limit 8
set added_to [dict create]
set length_of [dict create]
dict for {chain members} $chains {
  dict set added_to $chain 0
  set flops 0
  foreach member $members {
    set inst [$block findInst [lindex $member 0]]
    if {$inst ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  dict set length_of $chain $flops
}
set shortest [tcl::mathfunc::min {*}[dict values $length_of]]

foreach flop $new_flops {
  set group [dict get $group_of [$flop getName]]
  set best {}
  set best_distance 0
  dict for {chain members} $chains {
    if {[dict get $length_of $chain] + [dict get $added_to $chain] >= $shortest + $spread_limit} {
      continue
    }
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      lassign [lindex $members $index] name member_group
      lassign [lindex $members [expr {$index + 1}]] next_name next_group
      if {$member_group != $group || $next_group != $group} {
        continue
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [center $inst] x y
      lassign [center $flop] flop_x flop_y
      set gap [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
      if {$best eq {} || $gap < $best_distance} {
        set best [list $chain $index]
        set best_distance $gap
      }
    }
  }
  if {$best eq {}} {
    error "eco_function: no place in a chain for [$flop getName]"
  }
  lassign $best chain index
  set members [dict get $chains $chain]
  set previous [$block findInst [lindex $members $index 0]]
  set next [$block findInst [lindex $members [expr {$index + 1}] 0]]
  set next_input [$next findITerm SI]
  set shift_net [$next_input getNet]
  $next_input disconnect
  $next_input connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $shift_net
  touch $shift_net
  set flop_name [string map {\\ {}} [$flop getName]]
  dict set chains $chain [linsert $members [expr {$index + 1}] [list $flop_name $group]]
  dict incr added_to $chain
  note [format "Chain %d: %s after %s, %.1f um" $chain [$flop getName] [$previous getName] [expr {$best_distance / double($dbu)}]]
}

# The chain description is written anew, with positions and inversions
# counted again from each chain's head.
set handle [open $::env(ECO_CHAINS_OUT) w]
foreach line $header {
  puts $handle $line
}
set group_count [dict create 0 0 1 0 2 0 3 0]
set flop_total 0
foreach chain [lsort -integer [dict keys $chains]] {
  set inverted 0
  set position 0
  set flops 0
  foreach member [dict get $chains $chain] {
    lassign $member name group
    set inst [$block findInst $name]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set inverted [expr {1 - $inverted}]
      dict incr group_count $group
      incr flops
      incr flop_total
    }
    puts $handle "$chain $position $name $group $inverted"
    incr position
  }
  note [format "Chain %2d: %4d entries, %4d flops, %d new" $chain $position $flops [dict get $added_to $chain]]
}
close $handle
dict for {group count} $group_count {
  note [format "Scan group %d: %5d flops, %4.1f%%" $group $count [expr {100.0 * $count / $flop_total}]]
}

# -----------------------------------------------------------------------------
# Supplies, checks and wires
# -----------------------------------------------------------------------------

global_connect

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]
      && [dict get $start_places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    error "eco_function: start cell $name moved"
  }
}

foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "Nets whose wires were taken up: [dict size $touched_nets]"

# Start cells are kept from sizing and removal in the timing repair that
# follows, so the repair works with new cells and buffers alone. The flag is
# recorded on each cell that did not have it, to be cleared afterwards.
set kept 0
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    odb::dbIntProperty_create $inst eco_kept 1
    incr kept
  }
}
note "Start cells kept from the repair: $kept"

close $report
write_db $::env(ECO_OUTPUT)

# =============================================================================
# clockroot_spare_islands.tcl
# Spare cell islands of release 1.5
# =============================================================================

# Runs on the globally placed design, before the chains are stitched, so
# that the spare flops join the chains like any other scan flop. Islands
# stand on a grid over the free standard cell area, with extra ones along
# the control registers and at the stream pins, and three in each ring
# column as members of its region. Placement legalizes them.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set grid_pitch_x   13.5
set grid_pitch_y   12.42
set cover_radius   17.0
set sample_step    2.0
set island_width   4.4
set island_rows    3
set extra_spacing  8.0

set island_cells {
  flop0 SDFHx1_ASAP7_75t_R
  flop1 SDFHx1_ASAP7_75t_R
  nand0 NAND2x1_ASAP7_75t_R
  nand1 NAND2x1_ASAP7_75t_R
  nor0  NOR2x1_ASAP7_75t_R
  nor1  NOR2x1_ASAP7_75t_R
  inv0  INVx1_ASAP7_75t_R
  inv1  INVx1_ASAP7_75t_R
  buf0  BUFx2_ASAP7_75t_L
  aoi0  AOI22x1_ASAP7_75t_R
  oai0  OAI22x1_ASAP7_75t_R
  xor0  XOR2x2_ASAP7_75t_R
  and0  AND2x2_ASAP7_75t_R
  or0   OR2x2_ASAP7_75t_R
  tiehi TIEHIx1_ASAP7_75t_L
  tielo TIELOx1_ASAP7_75t_L
}
set hold_cell {delay0 HB3xp67_ASAP7_75t_R}

# Inputs that a revision most likely drives high first take the tie-high
# net; every other input and each flop's D take the tie-low net.
set high_inputs {nand0 nand1 and0 aoi0}

proc um {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# -----------------------------------------------------------------------------
# Free area
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_box [list [to_um [$core xMin]] [to_um [$core yMin]] [to_um [$core xMax]] [to_um [$core yMax]]]

# Macros with their halos, hard and soft blockages (the channels and their
# mouths) and the ring columns keep islands out.
set keep_out {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[to_um [$box xMin]] - 2.0}] [expr {[to_um [$box yMin]] - 2.0}] \
                           [expr {[to_um [$box xMax]] + 2.0}] [expr {[to_um [$box yMax]] + 2.0}]]
  }
}
set columns [dict create]
foreach side {west east} {
  set group [$block findGroup ring_$side]
  if {$group eq "NULL"} {
    error "spare_islands: no ring column ring_$side"
  }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set column [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
  dict set columns $side $column
  lappend keep_out $column
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

proc inside {box outer} {
  lassign $box x0 y0 x1 y1
  lassign $outer a0 b0 a1 b1
  return [expr {$x0 >= $a0 && $y0 >= $b0 && $x1 <= $a1 && $y1 <= $b1}]
}

set row_height [to_um [[[lindex [$block getRows] 0] getSite] getHeight]]
set island_height [expr {$island_rows * $row_height}]

# An island is centred on (x, y) and must lie on free rows.
proc island_box {x y} {
  global island_width island_height
  return [list [expr {$x - $island_width / 2}] [expr {$y - $island_height / 2}] \
               [expr {$x + $island_width / 2}] [expr {$y + $island_height / 2}]]
}

proc free_site {x y} {
  global keep_out core_box
  set box [island_box $x $y]
  return [expr {[inside $box $core_box] && ![overlaps $box $keep_out]}]
}

# Sample points of the free area, which the islands must cover.
lassign $core_box core_x0 core_y0 core_x1 core_y1
set samples {}
for {set x [expr {$core_x0 + 1.0}]} {$x < $core_x1} {set x [expr {$x + $sample_step}]} {
  for {set y [expr {$core_y0 + 1.0}]} {$y < $core_y1} {set y [expr {$y + $sample_step}]} {
    if {![overlaps [list $x $y [expr {$x + 0.01}] [expr {$y + 0.01}]] $keep_out]} {
      lappend samples [list $x $y]
    }
  }
}

# -----------------------------------------------------------------------------
# Island places
# -----------------------------------------------------------------------------

# Each place is {zone x y}.
set places {}

# Clock roots: the group muxes and the control mux.
source $::env(MXU_FLOW_DIR)/clockroot_mux.tcl
set group_root [dict create]
for {set group 0} {$group < 4} {incr group} {
  dict set group_root $group [mux_output_net $block u_func_mux_$group]
}
set ctrl_root [mux_output_net $block u_ctrl_mux]

# Root clock net of a register, back through clock gates and buffers.
proc clock_root {iterm roots} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[lsearch -exact $roots $net] >= 0} {
      return $net
    }
    set driver [$net getFirstDriverTerm]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return NULL
    }
  }
  return NULL
}

set roots [concat [dict values $group_root] [list $ctrl_root]]
set registers {}
set control_registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK] $roots]
  if {$root eq "NULL"} {
    error "spare_islands: clock of [$inst getName] reaches no root"
  }
  lappend registers [list {*}[inst_centre $inst] $root]
  if {$root eq $ctrl_root} {
    lappend control_registers [inst_centre $inst]
  }
}
if {[llength $control_registers] == 0} {
  error "spare_islands: no control register"
}

# Nearest free site to a wanted place, searched outwards on the row grid.
proc nearest_free {x y} {
  global row_height
  for {set ring 0} {$ring < 60} {incr ring} {
    set best {}
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      foreach dy [list [expr {-$ring}] $ring] {
        lappend best [list [expr {$x + 0.5 * $dx}] [expr {$y + 2 * $row_height * $dy}]]
        lappend best [list [expr {$x + 0.5 * $dy}] [expr {$y + 2 * $row_height * $dx}]]
      }
    }
    set found {}
    foreach point $best {
      lassign $point px py
      if {[free_site $px $py]} {
        lappend found [list [expr {hypot($px - $x, $py - $y)}] $px $py]
      }
    }
    if {[llength $found] > 0} {
      return [lrange [lindex [lsort -real -index 0 $found] 0] 1 2]
    }
  }
  error "spare_islands: no free site near $x $y"
}

# Along the control registers: one island every 16 um of their span, on
# their mean row.
set xs [lsort -real [lmap point $control_registers {lindex $point 0}]]
set ys [lmap point $control_registers {lindex $point 1}]
set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set span [expr {[lindex $xs end] - [lindex $xs 0]}]
set count [expr {max(2, int(ceil($span / 16.0)) + 1)}]
for {set index 0} {$index < $count} {incr index} {
  set x [expr {[lindex $xs 0] + $span * ($index + 0.5) / $count}]
  lappend places [list c {*}[nearest_free $x $mean_y]]
}

# At the stream pins: the load stream's at both ends of its pin row, the
# drain stream's at its middle.
foreach {pattern shares} {s_axis_* {0.2 0.8} m_axis_* {0.5}} {
  set pin_xs {}
  set pin_y 0
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend pin_xs [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set pin_y [to_um [$box yMin]]
    }
  }
  if {[llength $pin_xs] == 0} {
    error "spare_islands: no pin matches $pattern"
  }
  set pin_xs [lsort -real $pin_xs]
  foreach share $shares {
    set x [expr {[lindex $pin_xs 0] + $share * ([lindex $pin_xs end] - [lindex $pin_xs 0])}]
    lappend places [list s {*}[nearest_free $x [expr {$pin_y + 4.0}]]]
  }
}

# The grid, skipping places next to an extra island.
for {set x [expr {$core_x0 + $grid_pitch_x / 2}]} {$x < $core_x1} {set x [expr {$x + $grid_pitch_x}]} {
  for {set y [expr {$core_y0 + $grid_pitch_y / 2}]} {$y < $core_y1} {set y [expr {$y + $grid_pitch_y}]} {
    if {![free_site $x $y]} {
      continue
    }
    set near 0
    foreach place $places {
      if {hypot([lindex $place 1] - $x, [lindex $place 2] - $y) < $extra_spacing} {
        set near 1
      }
    }
    if {!$near} {
      lappend places [list g $x $y]
    }
  }
}

# Sample points still uncovered take an island at the free site nearest the
# mean of those within reach of the first of them, until none is left.
proc uncovered {samples places radius} {
  set left {}
  foreach sample $samples {
    lassign $sample x y
    set covered 0
    foreach place $places {
      if {hypot([lindex $place 1] - $x, [lindex $place 2] - $y) <= $radius} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend left $sample
    }
  }
  return $left
}

set left [uncovered $samples $places $cover_radius]
while {[llength $left] > 0} {
  lassign [lindex $left 0] x0 y0
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach sample $left {
    lassign $sample x y
    if {hypot($x - $x0, $y - $y0) <= $cover_radius} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  set place [list g {*}[nearest_free [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
  lappend places $place
  set before [llength $left]
  set left [uncovered $left [list $place] $cover_radius]
  if {[llength $left] == $before} {
    error "spare_islands: sample at $x0 $y0 cannot be covered"
  }
}

# -----------------------------------------------------------------------------
# Islands
# -----------------------------------------------------------------------------

set enable_of_group [dict create]
for {set group 0} {$group < 4} {incr group} {
  dict set enable_of_group $group [mux_select_net $block u_test_mux_$group]
}
set group_of_root [dict create [$ctrl_root getName] 3]
dict for {group net} $group_root {
  dict set group_of_root [$net getName] $group
}

# Root of the majority of the eight nearest registers.
proc nearest_root {x y} {
  global registers
  set ranked {}
  foreach register $registers {
    lassign $register rx ry root
    lappend ranked [list [expr {hypot($rx - $x, $ry - $y)}] $root]
  }
  set votes [dict create]
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 7] {
    dict incr votes [lindex $entry 1]
  }
  set best ""
  set best_count 0
  foreach root [lsort [dict keys $votes]] {
    if {[dict get $votes $root] > $best_count} {
      set best $root
      set best_count [dict get $votes $root]
    }
  }
  return $best
}

# Where the groups meet, the vote of the eight nearest registers turns
# within a micron, and the legalizer moves registers by about that much, so
# a close vote at global placement can differ from that of the final
# layout. An island whose vote is closer than seven of eight moves to the
# free place within 2.2 um and two rows that has the clearest vote, the
# nearest on a tie.
proc root_votes {x y} {
  global registers
  set ranked {}
  foreach register $registers {
    lassign $register rx ry root
    lappend ranked [list [expr {hypot($rx - $x, $ry - $y)}] $root]
  }
  set votes [dict create]
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 7] {
    dict incr votes [lindex $entry 1]
  }
  return [tcl::mathfunc::max {*}[dict values $votes]]
}

proc decided_place {x y} {
  global row_height
  set best [list $x $y]
  set best_key [list [root_votes $x $y] 0.0]
  if {[lindex $best_key 0] < 7} {
    foreach dy [list 0 [expr {-2 * $row_height}] [expr {2 * $row_height}]] {
      foreach dx {0 -0.54 0.54 -1.08 1.08 -1.62 1.62 -2.16 2.16} {
        if {![free_site [expr {$x + $dx}] [expr {$y + $dy}]]} {
          continue
        }
        set count [root_votes [expr {$x + $dx}] [expr {$y + $dy}]]
        set distance [expr {hypot($dx, $dy)}]
        if {$count > [lindex $best_key 0]
            || ($count == [lindex $best_key 0] && $distance < [lindex $best_key 1])} {
          set best [list [expr {$x + $dx}] [expr {$y + $dy}]]
          set best_key [list $count $distance]
        }
      }
    }
  }
  lassign $best x y
  return [list $x $y [nearest_root $x $y]]
}

proc make_island {zone index x y clock group_name} {
  global island_cells hold_cell high_inputs enable_of_group group_of_root island_width row_height
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set prefix "spare_${zone}${index}"
  set cells $island_cells
  if {$zone in {c s}} {
    lappend cells {*}$hold_cell
  }

  set one  [odb::dbNet_create $block "${prefix}_one"]
  set zero [odb::dbNet_create $block "${prefix}_zero"]

  # Cells fill the island's rows left to right from its lower left corner.
  set left  [expr {$x - $island_width / 2}]
  set row_y [expr {$y - 1.5 * $row_height}]
  set cursor $left
  set area 0.0
  foreach {suffix master_name} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare_islands: library cell $master_name not loaded"
    }
    set width [to_um [$master getWidth]]
    if {$cursor + $width > $left + $island_width} {
      set cursor $left
      set row_y [expr {$row_y + $row_height}]
    }
    set inst [odb::dbInst_create $block $master "${prefix}_$suffix"]
    $inst setLocation [um $cursor] [um $row_y]
    $inst setPlacementStatus PLACED
    if {$group_name ne ""} {
      [$block findGroup $group_name] addInst $inst
    }
    set cursor [expr {$cursor + $width}]
    set area [expr {$area + $width * [to_um [$master getHeight]]}]

    switch -glob $suffix {
      tiehi {
        [$inst findITerm H] connect $one
        $inst setDoNotTouch 1
      }
      tielo {
        [$inst findITerm L] connect $zero
        $inst setDoNotTouch 1
      }
      flop* {
        set group [dict get $group_of_root [$clock getName]]
        set out [odb::dbNet_create $block "${prefix}_${suffix}_qn"]
        [$inst findITerm CLK] connect $clock
        [$inst findITerm D]   connect $zero
        [$inst findITerm SE]  connect [dict get $enable_of_group $group]
        [$inst findITerm QN]  connect $out
        [$inst findITerm SI]  connect $out
        odb::dbIntProperty_create $inst scan_group $group
      }
      default {
        set tie [expr {$suffix in $high_inputs ? $one : $zero}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie
          }
        }
        $inst setDoNotTouch 1
      }
    }
  }
  $one setDoNotTouch 1
  $zero setDoNotTouch 1
  return $area
}

set counter [dict create c 0 s 0 g 0 w 0 e 0]
set total_area 0.0
set report {}
foreach place $places {
  lassign $place zone x y
  set index [dict get $counter $zone]
  dict incr counter $zone
  if {$zone eq "c"} {
    set clock $ctrl_root
  } else {
    lassign [decided_place $x $y] x y clock
  }
  set area [make_island $zone $index $x $y $clock ""]
  set total_area [expr {$total_area + $area}]
  lappend report [format "%-4s %7.2f %6.2f %s" $zone$index $x $y [$clock getName]]
}

# Three islands in each ring column, spread over its height, on the clock
# of its stage's group.
foreach {side zone group} {west w 0 east e 3} {
  lassign [dict get $columns $side] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  for {set index 0} {$index < 3} {incr index} {
    set y [expr {$y0 + ($y1 - $y0) * (2 * $index + 1) / 6.0}]
    set y [expr {$y0 + round(($y - $y0) / $row_height) * $row_height}]
    set area [make_island $zone $index $x $y [dict get $group_root $group] ring_$side]
    set total_area [expr {$total_area + $area}]
    dict incr counter $zone
    lappend report [format "%-4s %7.2f %6.2f %s" $zone$index $x $y [[dict get $group_root $group] getName]]
  }
}

foreach line $report {
  puts "Spare island $line"
}
puts [format "Spare islands: %d (control %d, streams %d, grid %d, ring columns %d and %d), %.1f um2" \
  [tcl::mathop::+ {*}[dict values $counter]] [dict get $counter c] [dict get $counter s] [dict get $counter g] \
  [dict get $counter w] [dict get $counter e] $total_area]

global_connect

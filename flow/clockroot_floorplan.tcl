# =============================================================================
# clockroot_floorplan.tcl
# Outline, macro places and keep-outs, release 1.5
# =============================================================================

# The flow sources this file before it initializes the floorplan, so the die
# and core set here are the ones it builds. Macros are placed here too, since
# placement status survives the initialization. The flow sources hooks inside
# a procedure, so values that the procedures below read are made global.

global block dbu macro_grid site_width pin_channel

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set site_width  0.054
set row_height  0.270

# Pins of the macros sit on M4 tracks when the origin is on this grid.
set macro_grid  0.048

proc snap {value grid} {
  return [expr {round(ceil($value / $grid - 1e-6)) * $grid}]
}

proc snap_down {value grid} {
  return [expr {round(floor($value / $grid + 1e-6)) * $grid}]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The outline was fixed at RTL freeze: 302 rows and the width of the packed
# north band. It is not recomputed from the cell area, since one row more
# would put the die over its area limit.
set core_width   179.226
set core_rows    302
set core_height  [expr {$core_rows * $row_height}]
set core_margin  1.08

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The synthesized cell area stays in the database, so later checks can give
# the starting utilization after scan, taps and repair have added cells.
odb::dbDoubleProperty_create $block starting_cell_area $cell_area

# -----------------------------------------------------------------------------
# Macros by query
# -----------------------------------------------------------------------------

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return $found
}

# Operand buffers pair the A and B macro of one term.
set operand_pairs {}
foreach term {high middle low} {
  set pair {}
  foreach master_name {fakeram_256x64 fakeram7_256x32} {
    set matches [lsearch -all -inline -glob [macros_of $block $master_name] "*u_${term}.*"]
    if {[llength $matches] != 1} {
      error "floorplan: expected one $master_name for term $term, found [llength $matches]"
    }
    lappend pair [lindex $matches 0 1]
  }
  lappend operand_pairs $pair
}

# Accumulator rows in index order (dictionary order of the instance names).
set accumulators {}
foreach entry [lsort -dictionary -index 0 [macros_of $block fakeregfile_64x64]] {
  lappend accumulators [lindex $entry 1]
}
if {[llength $accumulators] != 4} {
  error "floorplan: expected four fakeregfile_64x64, found [llength $accumulators]"
}
set accumulator_pairs [list [lrange $accumulators 0 1] [lrange $accumulators 2 3]]

# -----------------------------------------------------------------------------
# North band
# -----------------------------------------------------------------------------

# West to east: ring column, three operand pairs, accumulator pairs for rows
# 0 and 1 and for rows 2 and 3, ring column. Each pair faces its pin edges
# across a channel, the left macro mirrored (MY) and the right one in R0.
set halo             $::env(MACRO_ROWS_HALO_X)
set ring_column      14.0
set pin_channel      6.0
set accumulator_gap  8.0
set least_row        14.0

proc pair_width {pair} {
  global dbu pin_channel
  set width $pin_channel
  foreach inst $pair {
    set width [expr {$width + [[$inst getMaster] getWidth] / double($dbu)}]
  }
  return $width
}

set operand_width 0.0
foreach pair $operand_pairs {
  set operand_width [expr {$operand_width + [pair_width $pair]}]
}
set accumulator_width [pair_width [lindex $accumulator_pairs 0]]

# Snapping each macro to the site grid can cost up to one site, hence the
# room of ten sites.
set snap_room 0.540
set band_width [expr {2 * ($ring_column + $halo) + $operand_width \
                      + 2 * $accumulator_width + $accumulator_gap + $snap_room}]
if {$band_width > $core_width + 1e-6} {
  error [format "floorplan: north band needs %.3f um, core is %.3f um" $band_width $core_width]
}

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_left + $core_width}]
set core_top    [expr {$core_bottom + $core_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um (%.1f um2), utilization %.4f, aspect %.2f" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}] \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {$core_width / $core_height}]]

# -----------------------------------------------------------------------------
# Macro places
# -----------------------------------------------------------------------------

proc place_at {inst x y orient} {
  global dbu macro_grid site_width
  set x [snap $x $site_width]
  set y [snap_down $y $macro_grid]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  return $x
}

proc macro_width {inst} {
  global dbu
  return [expr {[[$inst getMaster] getWidth] / double($dbu)}]
}

proc macro_height {inst} {
  global dbu
  return [expr {[[$inst getMaster] getHeight] / double($dbu)}]
}

# Returns the east edge of the pair, from the snapped places.
proc place_pair {pair x top} {
  global pin_channel
  lassign $pair left right
  set left_x [place_at $left $x [expr {$top - [macro_height $left]}] MY]
  set right_x [expr {$left_x + [macro_width $left] + $pin_channel}]
  set right_x [place_at $right $right_x [expr {$top - [macro_height $right]}] R0]
  return [expr {$right_x + [macro_width $right]}]
}

# The macro widths are no multiple of the site, so pairs snapped side by side
# would stand 10 nm apart, which breaks the spacing of their obstructions on
# M1 to M4. Each pair starts at least 0.1 um after the last.
set pair_gap 0.1
set x [expr {$core_left + $ring_column + $halo}]
foreach pair $operand_pairs {
  set x [expr {[place_pair $pair $x $core_top] + $pair_gap}]
}

# The east pair is snapped down, so the east ring column keeps its width.
# The west pair stands exactly one accumulator gap west of it. The macro
# width is no multiple of the site, so that pair is left off the site grid.
set east_x [snap_down [expr {$core_right - $ring_column - $halo - $accumulator_width}] $site_width]
set west_x [expr {$east_x - $accumulator_gap - $accumulator_width}]
if {$west_x < $x} {
  error [format "floorplan: accumulators at %.3f um overlap the operand pairs ending at %.3f um" $west_x $x]
}
lassign [lindex $accumulator_pairs 0] left right
$left setOrient MY
$left setLocation [expr {round($west_x * $dbu)}] \
  [expr {round([snap_down [expr {$core_top - [macro_height $left]}] $macro_grid] * $dbu)}]
$left setPlacementStatus FIRM
$right setOrient R0
$right setLocation [expr {round(($west_x + [macro_width $left] + $pin_channel) * $dbu)}] \
  [expr {round([snap_down [expr {$core_top - [macro_height $right]}] $macro_grid] * $dbu)}]
$right setPlacementStatus FIRM
place_pair [lindex $accumulator_pairs 1] $east_x $core_top

# -----------------------------------------------------------------------------
# Halos and channels
# -----------------------------------------------------------------------------

proc block_area {x0 y0 x1 y1} {
  global block dbu
  return [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

set macro_boxes {}
foreach inst [concat {*}$operand_pairs {*}$accumulator_pairs] {
  set box [$inst getBBox]
  lappend macro_boxes [list \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set macro_boxes [lsort -real -index 0 $macro_boxes]

foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  block_area [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] $core_top
}

# A row left between two macros that is shorter than the least row gets no
# tap, so the whole gap is kept free of cells. This covers the pin channels.
for {set index 0} {$index < [llength $macro_boxes] - 1} {incr index} {
  lassign [lindex $macro_boxes $index] left_x0 left_y0 left_x1 left_y1
  lassign [lindex $macro_boxes [expr {$index + 1}]] right_x0 right_y0 right_x1 right_y1
  set gap [expr {$right_x0 - $left_x1}]
  if {$gap > 0 && $gap - 2 * $halo < $least_row} {
    set bottom [expr {max($left_y0, $right_y0) - $halo}]
    block_area $left_x1 $bottom $right_x0 $core_top
  }
}

# Logic packed at the south mouth of a pin channel leaves the macro pins no
# way out but over the macros on M6, which the ring needs. A soft blockage
# keeps the mouth of each pin channel clear of all but repair buffers.
set mouth_depth 6.0
for {set index 0} {$index < [llength $macro_boxes] - 1} {incr index} {
  lassign [lindex $macro_boxes $index] left_x0 left_y0 left_x1 left_y1
  lassign [lindex $macro_boxes [expr {$index + 1}]] right_x0 right_y0 right_x1 right_y1
  if {abs($right_x0 - $left_x1 - $pin_channel) > 0.6} {
    continue
  }
  set top [expr {min($left_y0, $right_y0) - $halo}]
  set mouth [block_area [expr {$left_x1 - $halo}] [expr {$top - $mouth_depth}] [expr {$right_x0 + $halo}] $top]
  $mouth setSoft
}

# -----------------------------------------------------------------------------
# Ring columns
# -----------------------------------------------------------------------------

# Ring stage 1 stays in the west column next to its input pins and stage 2 in
# the east column next to its output pins, so the span between them has the
# whole cycle. Other cells may share the columns.
#
# The scan flops give only QN, so each stage is followed by an inverter. That
# inverter joins its flop's column. Left free, the inverter of a bit that
# crosses the macros is placed under the macro band, and the bit runs down
# to it and back up, which crowded the corner of the west column.
foreach {stage side} {u_ring_in west u_ring_out east} {
  if {$side eq "west"} {
    set x0 $core_left
  } else {
    set x0 [expr {$core_right - $ring_column}]
  }
  set region [odb::dbRegion_create $block "ring_$side"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($core_bottom * $dbu)}] \
    [expr {round(($x0 + $ring_column) * $dbu)}] [expr {round($core_top * $dbu)}]
  set group [odb::dbGroup_create $region "ring_$side"]
  set members 0
  foreach inst [$block getInsts] {
    if {![string match "${stage}.*" [$inst getName]]} {
      continue
    }
    $group addInst $inst
    incr members
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      set load_inst [$load getInst]
      if {[$load isInputSignal] && [string match INV* [[$load_inst getMaster] getName]]
          && [$load_inst getGroup] eq "NULL"} {
        $group addInst $load_inst
        incr members
      }
    }
  }
  puts "Ring column $side: $members cells of $stage and its inverters"
}

# -----------------------------------------------------------------------------
# Kit cells of the RTL
# -----------------------------------------------------------------------------

# Delay line, clock muxes and synchronizer flops are kit cells that the RTL
# chooses, so repair must neither resize nor remove them. Every cell of a
# root mux is held, whatever its name.
foreach pattern {*u_delay_cell_* *u_sync_flop_*} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] > 0} {
    set_dont_touch $cells
  }
}
source $::env(MXU_FLOW_DIR)/clockroot_mux.tcl
set held_mux_cells 0
foreach mux $clock_root_muxes {
  foreach inst [mux_cells [ord::get_db_block] $mux] {
    $inst setDoNotTouch 1
    incr held_mux_cells
  }
}
puts "Clock root mux cells held: $held_mux_cells"

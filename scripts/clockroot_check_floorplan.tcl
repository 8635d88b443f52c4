# =============================================================================
# clockroot_check_floorplan.tcl
# Floorplan and scan targets, release 1.5
# =============================================================================

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

set failures 0

proc result {item passed figure} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [string trimright [format "%-4s  %-13s  %s" [expr {$passed ? "PASS" : "FAIL"}] $item $figure]]
}

proc note {item figure} {
  puts [format "%-4s  %-13s  %s" INFO $item $figure]
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set design $::env(CHECK_DB)
if {![file readable $design]} {
  error "cannot read $design"
}
if {[file extension $design] eq ".def"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set halo_x   [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y   [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set tap_name $::env(TAP_CELL_NAME)

# Macros, taps and logic cells
set macros {}
set taps   {}
set cells  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getName] eq $tap_name} {
    lappend taps $inst
  } elseif {![$master isFiller] && ![$master isEndCap]} {
    lappend cells $inst
  }
}

proc area {insts} {
  set sum 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum [expr {$sum + [microns [$box getDX]] * [microns [$box getDY]]}]
  }
  return $sum
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area   [expr {$core_width * $core_height}]
set cell_area   [area $cells]
set macro_area  [area $macros]

# The outline was fixed at RTL freeze. The starting utilization counts the
# synthesized cells, whose area the floorplan stores in the database, and
# the macros over the core.
set outline_core {179.226 81.540}
set outline_die  {181.386 83.700}
set die_width    [microns [$die dx]]
set die_height   [microns [$die dy]]
set die_area     [expr {$die_width * $die_height}]

set outline_ok [expr {abs($core_width - [lindex $outline_core 0]) < 0.0005
                      && abs($core_height - [lindex $outline_core 1]) < 0.0005
                      && abs($die_width - [lindex $outline_die 0]) < 0.0005
                      && abs($die_height - [lindex $outline_die 1]) < 0.0005
                      && $die_area <= 15250.0}]
result outline $outline_ok \
  [format "core %.3f x %.3f um, die %.3f x %.3f um (%.1f um2), fixed at core %s x %s and die %s x %s um, at most 15250 um2" \
     $core_width $core_height $die_width $die_height $die_area {*}$outline_core {*}$outline_die]

set start_property [odb::dbDoubleProperty_find $block starting_cell_area]
if {$start_property eq "NULL"} {
  result utilization 0 "no synthesized cell area stored in the database"
} else {
  set start_area  [$start_property getValue]
  set utilization [expr {100.0 * ($start_area + $macro_area) / $core_area}]
  result utilization [expr {$utilization >= 52.0}] \
    [format "%.2f%% at the start (synthesized cells %.1f um2, macros %.1f um2, core %.1f um2), at least 52%%" \
       $utilization $start_area $macro_area $core_area]
  note density [format "%.1f%% now (cells %.1f um2)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area]
}

set aspect [expr {$core_width / $core_height}]
result aspect [expr {$aspect >= 2.15 && $aspect <= 2.25}] \
  [format "%.2f (core %.3f x %.3f um), allowed 2.15 to 2.25" $aspect $core_width $core_height]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set outside {}
set south   {}
set turned  {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [string map {\\ {}} [$inst getName]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside $name
  }
  if {[$box yMax] < [$core yMax] - $halo_y} {
    lappend south $name
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    lappend turned "$name [$inst getOrient]"
  }
}

result macros [expr {[llength $macros] > 0 && [llength $outside] == 0 && [llength $south] == 0}] \
  [format "%d macros, %d outside the core, %d off the north band %s" \
     [llength $macros] [llength $outside] [llength $south] [concat $outside $south]]
result orientation [expr {[llength $macros] > 0 && [llength $turned] == 0}] \
  [format "%d of %d macros in R0, MY, MX or R180 %s" \
     [expr {[llength $macros] - [llength $turned]}] [llength $macros] $turned]

# Accumulator pairs and ring columns
set accumulator_boxes [lsort -integer -index 0 [lmap inst $macros {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set box [$inst getBBox]
  list [$box xMin] [$box xMax]
}]]
if {[llength $accumulator_boxes] == 4} {
  set pair_gap [microns [expr {[lindex $accumulator_boxes 2 0] - [lindex $accumulator_boxes 1 1]}]]
  result pair_gap [expr {abs($pair_gap - 8.0) < 0.0015}] \
    [format "%.3f um between the accumulator pairs, fixed at 8.000 um" $pair_gap]
} else {
  result pair_gap 0 "[llength $accumulator_boxes] accumulator macros, 4 expected"
}

set west_edge [$core xMax]
set east_edge [$core xMin]
foreach inst $macros {
  set west_edge [expr {min($west_edge, [[$inst getBBox] xMin])}]
  set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
}
set west_column [microns [expr {$west_edge - $halo_x - [$core xMin]}]]
set east_column [microns [expr {[$core xMax] - $east_edge - $halo_x}]]
result ring_columns [expr {$west_column >= 14.0 && $east_column >= 14.0}] \
  [format "west %.3f um, east %.3f um beside the macro halos, at least 14 um" $west_column $east_column]

# -----------------------------------------------------------------------------
# Halos and keep-outs
# -----------------------------------------------------------------------------

# Each macro, grown by the row halo and clipped to the core, must lie inside
# one hard placement blockage or carry an instance halo, and no cell may
# overlap it.
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard_blockages [$blockage getBBox]
  }
}

set unguarded {}
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - $halo_x, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $halo_y, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $halo_x, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $halo_y, [$core yMax])}]
  lappend keep_outs [list $x0 $y0 $x1 $y1]

  set guarded [expr {[$inst getHalo] ne "NULL"}]
  foreach blocked $hard_blockages {
    if {[$blocked xMin] <= $x0 && [$blocked yMin] <= $y0 &&
        [$blocked xMax] >= $x1 && [$blocked yMax] >= $y1} {
      set guarded 1
    }
  }
  if {!$guarded} {
    lappend unguarded [string map {\\ {}} [$inst getName]]
  }
}

set intruders 0
foreach inst [concat $cells $taps] {
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr intruders
      break
    }
  }
}

result halos [expr {[llength $macros] > 0 && [llength $unguarded] == 0 && $intruders == 0}] \
  [format "%d macros without a blockage of %.2f x %.2f um around them, %d cells inside %s" \
     [llength $unguarded] [microns $halo_x] [microns $halo_y] $intruders $unguarded]

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------

set pin_count 0
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  if {[string match ring_in_* $name]} {
    set wanted west
  } elseif {[string match ring_out_* $name]} {
    set wanted east
  } else {
    set wanted south
  }

  set sides {}
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] <= [$die xMin]} {
      lappend sides west
    }
    if {[$box xMax] >= [$die xMax]} {
      lappend sides east
    }
    if {[$box yMin] <= [$die yMin]} {
      lappend sides south
    }
    if {[$box yMax] >= [$die yMax]} {
      lappend sides north
    }
  }
  if {[llength $sides] == 0 || [lsort -unique $sides] ne $wanted} {
    lappend misplaced "$name ([join [lsort -unique $sides] ,])"
  }
}

result pins [expr {$pin_count > 0 && [llength $misplaced] == 0}] \
  [format "%d of %d signal pins on their edge %s" \
     [expr {$pin_count - [llength $misplaced]}] $pin_count [lrange $misplaced 0 4]]

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set top_layer      M7
set top_level      [[$tech findLayer $top_layer] getRoutingLevel]
set setting        $::env(MAX_ROUTING_LAYER)
set recorded_level [$block getMaxRoutingLayer]
set layers_ok      [expr {$setting eq $top_layer}]
set recorded       "not recorded"
if {$recorded_level > 0} {
  set recorded [[$tech findRoutingLayer $recorded_level] getName]
  set layers_ok [expr {$layers_ok && $recorded_level == $top_level}]
}
result layers $layers_ok "MAX_ROUTING_LAYER $setting, database $recorded, limit $top_layer"

# A routed stage (5_* or 6_*) must carry wires, and none may rise above the
# top signal layer. Paths are read by their layer and vias by their upper
# layer, from the decoder's opcodes (0 to 3 paths, 6 via, 7 tech via, 12 end).
set routed_stage [regexp {^[56]_} [file tail $design]]
set routed_nets 0
set high_nets   {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  incr routed_nets
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    switch -- $opcode {
      0 - 1 - 2 - 3 { set layer [$decoder getLayer] }
      6             { set layer [[$decoder getVia] getTopLayer] }
      7             { set layer [[$decoder getTechVia] getTopLayer] }
      default       { continue }
    }
    if {[$layer getRoutingLevel] > $top_level} {
      lappend high_nets "[$net getName] [$layer getName]"
      break
    }
  }
}

if {$routed_nets == 0 && !$routed_stage} {
  note wires "no routed signal nets at this stage"
} else {
  result wires [expr {$routed_nets > 0 && [llength $high_nets] == 0}] \
    [format "%d routed signal nets, %d with wires above %s %s" \
       $routed_nets [llength $high_nets] $top_layer [lrange $high_nets 0 4]]
}

# -----------------------------------------------------------------------------
# Tap distance
# -----------------------------------------------------------------------------

# Distance is taken from the far edge of a cell to the nearest tap in the same
# row, so every point of the cell is covered.
set tap_limit [expr {30.0 * $dbu}]
set taps_of_row [dict create]
foreach tap $taps {
  set box [$tap getBBox]
  dict lappend taps_of_row [$box yMin] [list [$box xMin] [$box xMax]]
}

set worst   0
set far_off 0
foreach inst $cells {
  set box [$inst getBBox]
  set nearest Inf
  if {[dict exists $taps_of_row [$box yMin]]} {
    foreach span [dict get $taps_of_row [$box yMin]] {
      lassign $span tap_min tap_max
      set distance [expr {max([$box xMax] - $tap_max, $tap_min - [$box xMin], 0)}]
      set nearest [expr {min($nearest, $distance)}]
    }
  }
  set worst [expr {max($worst, $nearest)}]
  if {$nearest > $tap_limit} {
    incr far_off
  }
}

result taps [expr {[llength $taps] > 0 && $far_off == 0}] \
  [format "%d taps, farthest cell %.1f um from a tap in its row, %d cells beyond 30 um" \
     [llength $taps] [microns $worst] $far_off]

# -----------------------------------------------------------------------------
# Clock groups by connectivity
# -----------------------------------------------------------------------------

# A register belongs to the group whose root mux drives its clock through
# buffers, inverters and clock gates. The control clock mux joins group 3.
# Every cell of a mux stands for its root. A mux that is not found is left
# out, and its registers then have no group.
source [file join [file dirname [file normalize [info script]]] .. flow clockroot_mux.tcl]

set root_group [dict create]
foreach {mux group} {u_func_mux_0 0 u_func_mux_1 1 u_func_mux_2 2 u_func_mux_3 3 u_ctrl_mux 3} {
  if {[catch {mux_cells $block $mux} mux_insts]} {
    continue
  }
  foreach inst $mux_insts {
    dict set root_group [$inst getName] $group
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc clock_group {inst} {
  global root_group
  set net [input_net $inst CLK]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return -1
    }
    if {[dict exists $root_group [$driver getName]]} {
      return [dict get $root_group [$driver getName]]
    }
    switch -glob -- [[$driver getMaster] getName] {
      ICG*    { set net [input_net $driver CLK] }
      BUF*    -
      CLKBUF* -
      HB*     -
      INV*    { set net [input_net $driver A] }
      default { return -1 }
    }
  }
  return -1
}

# -----------------------------------------------------------------------------
# Scan chains by connectivity
# -----------------------------------------------------------------------------

set test_mode_net [[$block findBTerm test_mode] getNet]

proc port_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return $net
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return NULL
    }
    set net [input_net $driver A]
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan elements that a shift net reaches through buffers, inverters and the
# test_mode gates: flop SI pins, lockup latch D pins and scan_out ports. Each
# is returned with the inversion met on the way.
proc scan_successors {start} {
  global test_mode_net
  set found   {}
  set pending [list [list $start 0]]
  set seen    [dict create]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      switch -glob -- "$master/$pin" {
        SDFH*/SI { lappend found [list flop $inst $inverted] }
        DLL*/D   { lappend found [list latch $inst $inverted] }
        BUF*/A   -
        HB*/A    { lappend pending [list [output_net $inst] $inverted] }
        INV*/A   { lappend pending [list [output_net $inst] [expr {!$inverted}]] }
        AND2*/A  -
        AND2*/B  {
          set other [input_net $inst [expr {$pin eq "A" ? "B" : "A"}]]
          if {[port_source $other] eq $test_mode_net} {
            lappend pending [list [output_net $inst] $inverted]
          }
        }
      }
    }
  }
  return $found
}

# Walks chain c from scan_in[c] to scan_out[c] and returns its elements as
# {name kind group inverted}, or an error text.
proc walk_chain {chain} {
  global block
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    return -code error "no port scan_in\[$chain\]"
  }
  set net [$bterm getNet]
  set inverted 0
  set elements {}
  set previous "scan_in\[$chain\]"
  while {[llength $elements] < 20000} {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      return -code error "[llength $next] scan successors after $previous"
    }
    lassign [lindex $next 0] kind object step
    set inverted [expr {$inverted ^ $step}]
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        return -code error "ends at [$object getName]"
      }
      return [list $elements $inverted]
    }
    if {$kind eq "flop"} {
      set inverted [expr {!$inverted}]
    }
    set previous [string map {\\ {}} [$object getName]]
    lappend elements [list $previous $kind [clock_group $object] $inverted]
    set net [output_net $object]
  }
  return -code error "no scan_out after 20000 elements"
}

# -----------------------------------------------------------------------------
# Chain description
# -----------------------------------------------------------------------------

set chain_file $::env(CHECK_CHAINS)
set handle [open $chain_file]
set described [dict create]
set line_number 0
foreach line [split [read $handle] "\n"] {
  incr line_number
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 5 || ![string is integer -strict [lindex $line 0]] ||
      ![string is integer -strict [lindex $line 1]] ||
      ![string is integer -strict [lindex $line 3]] ||
      [lindex $line 4] ni {0 1}} {
    error "$chain_file:$line_number: unparsed line: $line"
  }
  lassign $line chain position name group inverted
  if {![dict exists $described $chain]} {
    dict set described $chain {}
  }
  if {$position != [llength [dict get $described $chain]]} {
    error "$chain_file:$line_number: position $position out of order"
  }
  dict lappend described $chain [list $name $group $inverted]
}
close $handle

# -----------------------------------------------------------------------------
# Chains against the description
# -----------------------------------------------------------------------------

set chain_count 16
set walked      [dict create]
set differences {}
set scan_flops  0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[catch {walk_chain $chain} walk]} {
    lappend differences "chain $chain: $walk"
    continue
  }
  lassign $walk elements tail_inverted
  dict set walked $chain $elements

  set entries {}
  if {[dict exists $described $chain]} {
    set entries [dict get $described $chain]
  }
  if {[llength $entries] != [llength $elements]} {
    lappend differences "chain $chain: [llength $entries] described, [llength $elements] connected"
    continue
  }
  foreach entry $entries element $elements {
    lassign $entry name group inverted
    lassign $element walked_name kind walked_group walked_inverted
    if {$name ne $walked_name || $group != $walked_group || $inverted != $walked_inverted} {
      lappend differences "chain $chain: described {$entry}, connected {$walked_name $walked_group $walked_inverted}"
      break
    }
  }
  if {[llength $entries] > 0 && $tail_inverted != [lindex $entries end 2]} {
    lappend differences "chain $chain: scan_out inversion $tail_inverted"
  }
}

set stitched 0
set lengths {}
dict for {chain elements} $walked {
  set flops [llength [lsearch -all -index 1 $elements flop]]
  incr stitched $flops
  lappend lengths $flops
}

result chains [expr {[dict size $described] == $chain_count && [dict size $walked] == $chain_count &&
                     $stitched == $scan_flops && $scan_flops > 0}] \
  [format "%d chains described, %d connected from scan_in to scan_out, %d of %d scan flops stitched" \
     [dict size $described] [dict size $walked] $stitched $scan_flops]
result description [expr {[llength $differences] == 0}] \
  [format "%d differences from %s %s" [llength $differences] [file tail $chain_file] [lrange $differences 0 2]]

# -----------------------------------------------------------------------------
# Lengths, groups and lockup latches
# -----------------------------------------------------------------------------

if {[llength $lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
} else {
  set shortest 0
  set longest  0
}
result lengths [expr {[llength $lengths] == $chain_count && $longest - $shortest <= 10}] \
  "$shortest to $longest flops, spread [expr {$longest - $shortest}], allowed 10"

set group_count [dict create 0 0 1 0 2 0 3 0]
set misplaced_latches {}
set missing_latches   {}
dict for {chain elements} $walked {
  set previous_group 0
  set latch_group    -1
  foreach element $elements {
    lassign $element name kind group
    if {$kind eq "latch"} {
      set latch_group $group
      continue
    }
    if {![dict exists $group_count $group]} {
      lappend missing_latches "$name has no group clock"
      continue
    }
    dict incr group_count $group
    if {$group < $previous_group} {
      lappend misplaced_latches "$name in group $group after group $previous_group"
    } elseif {$group != $previous_group && $latch_group != $previous_group} {
      lappend missing_latches "chain $chain before $name"
    }
    set previous_group $group
    set latch_group    -1
  }
}

set shares {}
set shares_ok [expr {$stitched > 0}]
dict for {group flops} $group_count {
  set share [expr {100.0 * $flops / max($stitched, 1)}]
  lappend shares [format "g%d %.1f%%" $group $share]
  if {$share < 22.0 || $share > 28.0} {
    set shares_ok 0
  }
}
result groups $shares_ok "[join $shares {, }], allowed 22 to 28%"

set latch_count 0
dict for {chain elements} $walked {
  incr latch_count [llength [lsearch -all -index 1 $elements latch]]
}
set latch_faults [concat $missing_latches $misplaced_latches]
result lockups [expr {[dict size $walked] > 0 && [llength $latch_faults] == 0}] \
  [format "%d lockup latches, %d crossings or heads without one %s" \
     $latch_count [llength $latch_faults] [lrange $latch_faults 0 2]]

# -----------------------------------------------------------------------------
# Synchronizers
# -----------------------------------------------------------------------------

set synchronizers {}
foreach inst $cells {
  if {[string match *u_sync_flop_* [$inst getName]]} {
    lappend synchronizers [string map {\\ {}} [$inst getName]]
  }
}
set chained {}
foreach source [list $described $walked] {
  dict for {chain elements} $source {
    foreach element $elements {
      if {[lindex $element 0] in $synchronizers} {
        lappend chained "chain $chain [lindex $element 0]"
      }
    }
  }
}
result synchronizers [expr {[llength $synchronizers] > 0 && [llength $chained] == 0}] \
  [format "%d synchronizer flops, %d in a chain %s" \
     [llength $synchronizers] [llength $chained] [lrange [lsort -unique $chained] 0 2]]

# -----------------------------------------------------------------------------
# Threshold mix
# -----------------------------------------------------------------------------

set slvt 0
foreach inst $cells {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / max([llength $cells], 1)}]
result slvt [expr {[llength $cells] > 0 && $slvt_share <= 32.0}] \
  [format "%.1f%% of %d cells (%d), allowed 32%%" $slvt_share [llength $cells] $slvt]

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failures > 0} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
exit 0

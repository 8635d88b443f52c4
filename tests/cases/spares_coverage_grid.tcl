# =============================================================================
# spares_coverage_grid.tcl
# Grid islands around the least covered cell removed
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Island places
set boxes [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z][0-9]+)_} [$inst getName] -> island]} {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $boxes $island]} {
    lassign [dict get $boxes $island] x0 y0 x1 y1
    dict set boxes $island [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                 [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set boxes $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set places [dict map {island box} $boxes {
  lassign $box x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]
}]

# Ring columns
set columns {}
foreach side {west east} {
  foreach box [[[$block findGroup ring_$side] getRegion] getBoundaries] {
    lappend columns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The grid is dense enough that every cell may lie within 20 um of two or
# more islands, so one island alone cannot open a gap. The cell with the
# fewest islands in reach, all of them grid islands, loses every one.
set fewest {}
set fewest_cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] ||
      [regexp {^(spare_|port_buffer_s_axil_w)} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set in_column 0
  foreach column $columns {
    lassign $column x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set in_column 1
    }
  }
  if {$in_column} {
    continue
  }
  set near {}
  dict for {island place} $places {
    if {hypot([lindex $place 0] - double($x) / $dbu, [lindex $place 1] - double($y) / $dbu) <= 20.0} {
      lappend near $island
    }
  }
  if {[llength $near] == 0 || [llength [lsearch -all -inline -not -glob $near g*]] > 0} {
    continue
  }
  if {$fewest_cell eq "" || [llength $near] < [llength $fewest]} {
    set fewest $near
    set fewest_cell [$inst getName]
  }
}
if {$fewest_cell eq ""} {
  error "spares_coverage_grid: no cell covered by grid islands alone"
}

foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z][0-9]+)_} [$inst getName] -> island] && $island in $fewest} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
puts "spares_coverage_grid: islands [join $fewest {, }] removed around $fewest_cell"

# =============================================================================
# clockroot_clock_root.tcl
# Clock root muxes placed above the clock ports, release 1.5
# =============================================================================

# The functional muxes of the four groups and the control mux sit side by
# side in the second row above the clock ports, and the test muxes in the
# row above them, so that every group tree and the control tree start from
# one point. They are fixed before global placement.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
source $::env(MXU_FLOW_DIR)/clockroot_mux.tcl

set pin_box  [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set centre_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

set root_rows [dict create \
  1 {u_clocks.u_func_mux_0 u_clocks.u_func_mux_1 u_clocks.u_ctrl_mux u_clocks.u_func_mux_2 u_clocks.u_func_mux_3} \
  2 {u_clocks.u_test_mux_0 u_clocks.u_test_mux_1 u_clocks.u_test_mux_2 u_clocks.u_test_mux_3}]

set rows [lsort -integer -index 0 [lmap row [$block getRows] {
  list [[$row getBBox] yMin] $row
}]]

# -----------------------------------------------------------------------------
# Free spans of a row
# -----------------------------------------------------------------------------

# Taps already stand in the rows, so each new cell goes to the next span
# that is free of them.
proc taken_spans {block y} {
  set spans {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] <= $y && [$box yMax] > $y} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  return $spans
}

proc free_x {spans x width} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $spans {
      lassign $span x0 x1
      if {$x < $x1 && $x + $width > $x0} {
        set x $x1
        set moved 1
      }
    }
  }
  return $x
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The cells of one mux stand side by side in the order of their names.
proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

set site [expr {round(0.054 * $dbu)}]
dict for {row_index modules} $root_rows {
  lassign [lindex $rows $row_index] y row
  set origin_x [[$row getBBox] xMin]

  set cells {}
  set total 0
  foreach module $modules {
    foreach inst [lsort -command compare_names [mux_cells $block $module]] {
      lappend cells $inst
      incr total [[$inst getMaster] getWidth]
    }
  }

  set x [expr {$centre_x - $total / 2}]
  set x [expr {$origin_x + (($x - $origin_x) / $site) * $site}]
  set spans [taken_spans $block $y]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    set x [free_x $spans $x $width]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend spans [list $x [expr {$x + $width}]]
    set x [expr {$x + $width}]
  }
  set first_x [[[lindex $cells 0] getBBox] xMin]
  puts [format "Clock root row %d at y %.3f: %d cells from x %.3f" \
    $row_index [expr {$y / double($dbu)}] [llength $cells] [expr {$first_x / double($dbu)}]]
}

# =============================================================================
# bumps.tcl
# Supply bump places over the mxu die
# =============================================================================

# The chip's bumps stand on a 50 um grid with VDD and VSS in a checkerboard,
# so the nearest bumps of one rail are 70.7 um apart. The block is placed
# with its die centre midway between four bumps, and the bump nearest the
# south-west corner is VDD. A bump is kept where its centre lies on the die.
# BUMP_SHIFT moves the whole array by x and y microns, for the sensitivity
# of the drop to the placement of the block on the chip.

set ::bump_pitch   50.0
set ::bump_pad     20.0
set ::bump_shift   {0.0 0.0}
if {[info exists ::env(BUMP_SHIFT)] && $::env(BUMP_SHIFT) ne ""} {
  set ::bump_shift $::env(BUMP_SHIFT)
}

# Returns {x y} centres in microns of the bumps of net (VDD or VSS).
proc bump_centres {net die_width die_height} {
  lassign $::bump_shift shift_x shift_y
  set origin_x [expr {$die_width / 2 - $::bump_pitch / 2 + $shift_x}]
  set origin_y [expr {$die_height / 2 - $::bump_pitch / 2 + $shift_y}]
  set first_i [expr {int(floor(-$origin_x / $::bump_pitch))}]
  set first_j [expr {int(floor(-$origin_y / $::bump_pitch))}]
  set last_i  [expr {int(ceil(($die_width - $origin_x) / $::bump_pitch))}]
  set last_j  [expr {int(ceil(($die_height - $origin_y) / $::bump_pitch))}]

  set centres {}
  for {set i $first_i} {$i <= $last_i} {incr i} {
    for {set j $first_j} {$j <= $last_j} {incr j} {
      set rail [expr {($i + $j) % 2 != 0 ? "VDD" : "VSS"}]
      set x [expr {$origin_x + $i * $::bump_pitch}]
      set y [expr {$origin_y + $j * $::bump_pitch}]
      if {$rail eq $net && $x >= 0 && $x <= $die_width && $y >= 0 && $y <= $die_height} {
        lappend centres [list $x $y]
      }
    }
  }
  return $centres
}

# Returns {x y0 y1} of every M9 strap piece of net that lies under the pad
# of a bump, clipped to the pad, in microns.
proc straps_under_pad {block net_name centre} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $centre x y
  set half [expr {$::bump_pad / 2}]
  set pieces {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set strap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y0 [expr {max([$box yMin] / double($dbu), $y - $half)}]
      set y1 [expr {min([$box yMax] / double($dbu), $y + $half)}]
      if {abs($strap_x - $x) <= $half && $y1 > $y0} {
        lappend pieces [list $strap_x $y0 $y1]
      }
    }
  }
  return $pieces
}

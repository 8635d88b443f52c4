# =============================================================================
# bumps.tcl
# Supply bump places over the mxu die
# =============================================================================

# Each rail has its bumps on a 50 um grid, and the VSS grid is moved 25 um in
# both axes against the VDD grid. The pattern is centred on the die, with VDD
# 12.5 um south-west and VSS 12.5 um north-east of the centre, and a bump is
# kept where its centre lies on the die.

set ::bump_pitch   50.0
set ::bump_offset  25.0
set ::bump_pad     20.0

# Returns {x y} centres in microns of the bumps of net (VDD or VSS).
proc bump_centres {net die_width die_height} {
  set shift [expr {$net eq "VDD" ? -$::bump_offset / 2 : $::bump_offset / 2}]
  set first_x [expr {fmod($die_width / 2 + $shift, $::bump_pitch)}]
  set first_y [expr {fmod($die_height / 2 + $shift, $::bump_pitch)}]

  set centres {}
  for {set x $first_x} {$x < $die_width} {set x [expr {$x + $::bump_pitch}]} {
    for {set y $first_y} {$y < $die_height} {set y [expr {$y + $::bump_pitch}]} {
      lappend centres [list $x $y]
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

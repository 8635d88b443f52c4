# =============================================================================
# handoff_read_lef.tcl
# Read-back of the mxu abstract against the pin order
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(HANDOFF_LEF)

set master [[ord::get_db] findMaster mxu]
if {$master eq "NULL"} {
  error "read-back: $::env(HANDOFF_LEF) holds no macro mxu"
}

set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]

# Shapes of a pin as {layer xmin ymin xmax ymax}
proc pin_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        lappend shapes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# -----------------------------------------------------------------------------
# Signal pins
# -----------------------------------------------------------------------------

# Each port of the pin order must have a shape on its layer that reaches its
# edge of the abstract and is centred where the pin order places it.
set tolerance 1
set listed 0
set placed_total 0
set faults 0
set on_edge [dict create]
set stream [open $::env(HANDOFF_PINS)]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line ,] port direction edge layer x y
  incr listed
  set mterm [$master findMTerm $port]
  if {$mterm eq "NULL"} {
    puts "FAIL $port: no pin of the abstract"
    incr faults
    continue
  }
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set placed 0
  foreach shape [pin_shapes $mterm] {
    lassign $shape shape_layer xmin ymin xmax ymax
    set reaches [dict get [dict create south [expr {$ymin == 0}] north [expr {$ymax == $height}] \
      west [expr {$xmin == 0}] east [expr {$xmax == $width}]] $edge]
    set centred [expr {abs(($xmin + $xmax) / 2.0 - $x) <= $tolerance && abs(($ymin + $ymax) / 2.0 - $y) <= $tolerance}]
    if {$shape_layer eq $layer && $reaches && $centred} {
      set placed 1
    }
  }
  if {$placed} {
    incr placed_total
    dict incr on_edge "$edge $layer"
  } else {
    puts "FAIL $port: no shape on $layer at the $edge edge at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
    incr faults
  }
}
close $stream

set signal_pins 0
set supply {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    incr signal_pins
    continue
  }
  set straps [llength [lsearch -all -index 0 [pin_shapes $mterm] M9]]
  lappend supply "[$mterm getName] $straps"
  if {$straps == 0} {
    puts "FAIL [$mterm getName]: no M9 shape"
    incr faults
  }
}
if {[llength $supply] != 2} {
  puts "FAIL supply: the abstract has [llength $supply] supply pins"
  incr faults
}
if {$signal_pins != $listed} {
  puts "FAIL pins: the abstract has $signal_pins signal pins and the pin order $listed"
  incr faults
}

set obstruction_layers {}
foreach box [$master getObstructions] {
  lappend obstruction_layers [[$box getTechLayer] getName]
}

puts [format "LEF: %s %.3f x %.3f um, %d of %d ports on their edge and layer (%s), M9 supply straps %s, obstructions on %s" \
  [$master getName] [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] \
  $placed_total $listed [join [lmap {key count} $on_edge {format "%s %d" $key $count}] {, }] \
  [join $supply {, }] [join [lsort -unique $obstruction_layers] " "]]
if {$faults} {
  exit 1
}

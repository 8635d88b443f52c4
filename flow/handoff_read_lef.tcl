# =============================================================================
# handoff_read_lef.tcl
# Read-back of the mxu abstract
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(HANDOFF_LEF)

set master [[ord::get_db] findMaster mxu]
if {$master eq "NULL"} {
  error "read-back: $::env(HANDOFF_LEF) holds no macro mxu"
}

set signal_pins 0
set supply_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    incr supply_pins
  } else {
    incr signal_pins
  }
}

set obstruction_layers {}
foreach box [$master getObstructions] {
  lappend obstruction_layers [[$box getTechLayer] getName]
}
set obstruction_layers [lsort -unique $obstruction_layers]

# Every port of the pin order must be a pin of the abstract.
set stream [open $::env(HANDOFF_PINS)]
gets $stream
set listed 0
while {[gets $stream line] >= 0} {
  incr listed
  if {[$master findMTerm [lindex [split $line ,] 0]] eq "NULL"} {
    error "read-back: [lindex [split $line ,] 0] of the pin order is no pin of the abstract"
  }
}
close $stream

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "LEF: %s %.3f x %.3f um, %d signal and %d supply pins, obstructions on %s" \
  [$master getName] [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
  $signal_pins $supply_pins [join $obstruction_layers " "]]
if {$signal_pins != $listed} {
  error "read-back: the abstract has $signal_pins signal pins and the pin order $listed"
}

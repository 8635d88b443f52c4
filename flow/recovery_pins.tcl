# =============================================================================
# recovery_pins.tcl
# Pins of release 1.2 at the places of release 1.0
# =============================================================================

# Release 1.2 must drop into the place of release 1.1, which kept the pins of
# release 1.0, so every signal pin is fixed where the release 1.0 flow placed
# it, and the pin placement that follows has nothing left to move. The
# supply pins keep the strap shapes that the power grid gave them.
set block [ord::get_db_block]
set placed 0
set input [open $::env(MXU_PINS)]
while {[gets $input line] >= 0} {
  if {![regexp {^place_pin .*-pin_name (\S+)} $line -> name]} {
    continue
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "recovery_pins: no port $name"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  eval $line
  incr placed
}
close $input
puts "Pins placed as in release 1.0: $placed"

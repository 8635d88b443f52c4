# =============================================================================
# spares_port_route.tcl
# Spare port buffers after the hold sizing of the routed database
# =============================================================================

# The read bits' port buffers have their final masters once they are sized
# for hold, so the unread bits take theirs again here. A changed buffer
# moves to a legal site and its nets lose their wires for the router.
read_db $::env(ECO_INPUT)
source $::env(MXU_FLOW)/spare_ports.tcl

set block [ord::get_db_block]
set changed [spare_port_masters]

remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

set touched 0
foreach buffer $changed {
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "ECO spare port buffers: [llength $changed] changed, wires of $touched nets taken up"

write_db $::env(ECO_OUTPUT)

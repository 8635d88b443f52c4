# =============================================================================
# floorplan_pins.tcl
# Ring output valid pin moved to the south edge
# =============================================================================

set block [ord::get_db_block]
set bterm [$block findBTerm ring_out_valid]
set layer [[ord::get_db_tech] findLayer M5]
set x     [expr {[[$block getDieArea] xMax] / 2}]

foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x 0 [expr {$x + 24}] 48
$bpin setPlacementStatus FIRM

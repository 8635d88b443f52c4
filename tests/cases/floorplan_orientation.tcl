# =============================================================================
# floorplan_orientation.tcl
# One macro turned by a quarter
# =============================================================================

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    break
  }
}

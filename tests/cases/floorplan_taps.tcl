# =============================================================================
# floorplan_taps.tcl
# Taps removed from the middle of the lower rows
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match TAPCELL* [[$inst getMaster] getName]] &&
      [$box xMin] > 40 * $dbu && [$box xMax] < 160 * $dbu && [$box yMax] < 30 * $dbu} {
    odb::dbInst_destroy $inst
  }
}

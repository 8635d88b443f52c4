# =============================================================================
# floorplan_wires.tcl
# Signal wire drawn on M8
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set net   [$block findNet scan_in_gated_0]

if {[$net getWire] ne "NULL"} {
  odb::dbWire_destroy [$net getWire]
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
$encoder addPoint [expr {10 * $dbu}] [expr {10 * $dbu}]
$encoder addPoint [expr {20 * $dbu}] [expr {10 * $dbu}]
$encoder end

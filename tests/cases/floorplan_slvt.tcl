# =============================================================================
# floorplan_slvt.tcl
# Two of every five cells moved to SLVT
# =============================================================================

set db    [ord::get_db]
set count 0

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [$master getType] ne "CORE" ||
      ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [incr count] % 5 < 2} {
    $inst swapMaster $twin
  }
}

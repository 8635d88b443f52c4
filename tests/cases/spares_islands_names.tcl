# =============================================================================
# spares_islands_names.tcl
# Spare cells with an unknown zone and an unknown cell
# =============================================================================

set block [ord::get_db_block]
foreach {old new} {spare_g0_nand1 spare_x0_nand1 spare_g1_nor1 spare_g1_nor2} {
  set inst [$block findInst $old]
  if {$inst eq "NULL"} {
    error "spares_islands_names: no $old"
  }
  $inst rename $new
}
puts "spares_islands_names: spare_x0_nand1 and spare_g1_nor2"

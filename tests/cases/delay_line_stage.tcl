# =============================================================================
# delay_line_stage.tcl
# Second delay stage built from fast buffers
# =============================================================================

set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

foreach index {0 1 3 4} {
  set inst [$block findInst u_clocks.u_delay_2.u_delay_cell_$index]
  $inst setDoNotTouch 0
  $inst swapMaster $buffer
}

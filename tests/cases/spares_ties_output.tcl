# =============================================================================
# spares_ties_output.tcl
# One spare XOR output given a load
# =============================================================================

# The load is a new buffer, so no spare input leaves its tie net.
set block [ord::get_db_block]
set gate  [$block findInst spare_g0_xor0]
if {$gate eq "NULL"} {
  error "spares_ties_output: no spare_g0_xor0"
}
set output [[$gate findITerm Y] getNet]
if {$output eq "NULL"} {
  set output [odb::dbNet_create $block case_spare_xor_out]
  $gate setDoNotTouch 0
  [$gate findITerm Y] connect $output
  $gate setDoNotTouch 1
}
set load [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] case_spare_xor_load]
[$load findITerm A] connect $output
$load setLocation {*}[$gate getLocation]
$load setPlacementStatus PLACED
puts "spares_ties_output: [$output getName] loaded by case_spare_xor_load"

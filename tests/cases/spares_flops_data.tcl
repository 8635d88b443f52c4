# =============================================================================
# spares_flops_data.tcl
# One spare flop's D on the tie-high net
# =============================================================================

set block [ord::get_db_block]
set flop  [$block findInst spare_g0_flop1]
set high  [$block findNet spare_g0_one]
if {$flop eq "NULL" || $high eq "NULL"} {
  error "spares_flops_data: no spare_g0_flop1 or spare_g0_one"
}
set data [$flop findITerm D]
set low  [$data getNet]
$low setDoNotTouch 0
$high setDoNotTouch 0
$data disconnect
$data connect $high
$low setDoNotTouch 1
$high setDoNotTouch 1
puts "spares_flops_data: spare_g0_flop1/D on spare_g0_one"

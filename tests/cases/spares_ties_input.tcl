# =============================================================================
# spares_ties_input.tcl
# One spare NOR input left open
# =============================================================================

set block [ord::get_db_block]
set gate  [$block findInst spare_g0_nor0]
if {$gate eq "NULL"} {
  error "spares_ties_input: no spare_g0_nor0"
}
set tie [[$gate findITerm B] getNet]
$gate setDoNotTouch 0
$tie setDoNotTouch 0
[$gate findITerm B] disconnect
$tie setDoNotTouch 1
$gate setDoNotTouch 1
puts "spares_ties_input: spare_g0_nor0/B disconnected"

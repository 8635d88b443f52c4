# =============================================================================
# spares_flops_enable.tcl
# One spare flop on the next group's scan enable
# =============================================================================

set block    [ord::get_db_block]
set flop     [$block findInst spare_g0_flop0]
set property [odb::dbIntProperty_find $flop scan_group]
if {$flop eq "NULL" || $property eq "NULL"} {
  error "spares_flops_enable: no spare_g0_flop0 with a scan group"
}
set group  [expr {([$property getValue] + 1) % 4}]
set select [$block findInst "u_clocks.u_test_mux_${group}.u_clock_and_or"]
set enable [$flop findITerm SE]
$enable disconnect
$enable connect [[$select findITerm A2] getNet]
puts "spares_flops_enable: spare_g0_flop0 on the scan enable of group $group"

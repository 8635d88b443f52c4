# =============================================================================
# clockroot_spares_flops_enable.tcl
# One spare flop on the next group's scan enable, release 1.5
# =============================================================================

source [file join [file dirname [file normalize [info script]]] .. .. flow clockroot_mux.tcl]

set block    [ord::get_db_block]
set flop     [$block findInst spare_g0_flop0]
set property [odb::dbIntProperty_find $flop scan_group]
if {$flop eq "NULL" || $property eq "NULL"} {
  error "spares_flops_enable: no spare_g0_flop0 with a scan group"
}
set group  [expr {([$property getValue] + 1) % 4}]
set enable [$flop findITerm SE]
$enable disconnect
$enable connect [mux_select_net $block u_test_mux_$group]
puts "spares_flops_enable: spare_g0_flop0 on the scan enable of group $group"

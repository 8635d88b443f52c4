# =============================================================================
# clockroot_spares_ports.tcl
# One spare port buffer of another master
# =============================================================================

set block  [ord::get_db_block]
set buffer [$block findInst port_buffer_s_axil_wdata_30]
if {$buffer eq "NULL"} {
  error "spares_ports: no port_buffer_s_axil_wdata_30"
}
set master [expr {[[$buffer getMaster] getName] eq "BUFx4_ASAP7_75t_R" ? "HB4xp67_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R"}]
set dont_touch [$buffer isDoNotTouch]
$buffer setDoNotTouch 0
$buffer swapMaster [[ord::get_db] findMaster $master]
$buffer setDoNotTouch $dont_touch
puts "spares_ports: port_buffer_s_axil_wdata_30 now $master"

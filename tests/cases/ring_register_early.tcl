# =============================================================================
# ring_register_early.tcl
# One ring input register clocked ahead of its clock gate and leaf buffer
# =============================================================================

# The register's clock pin moves from its leaf buffer to the net that feeds
# its clock gate, so it is clocked earlier than the rest of the ring stage by
# the gate and the leaf buffer.
set block [ord::get_db_block]
set register ""
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {u_ring_in.data_group\[0\].data\[0\]*} $name]} {
    set register $inst
    break
  }
}
if {$register eq ""} {
  error "ring_register_early: no ring input register"
}
set gate [$block findInst {u_ring_in.data_group[0].u_clock_gate.u_icg}]
if {$gate eq "NULL"} {
  error "ring_register_early: no clock gate of ring group 0"
}
set gate_clock [[$gate findITerm CLK] getNet]
set pin [$register findITerm CLK]
$pin disconnect
$pin connect $gate_clock
puts "ring_register_early: [$register getName] on [$gate_clock getName]"

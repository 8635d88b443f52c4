# =============================================================================
# floorplan_groups.tcl
# Part of group 1 clocked from group 0
# =============================================================================

set block [ord::get_db_block]
set root  [[[$block findInst u_clocks.u_func_mux_0.u_clock_and_or] findITerm Y] getNet]
set moved 0

foreach inst [$block getInsts] {
  set property [odb::dbIntProperty_find $inst scan_group]
  if {$property eq "NULL" || [$property getValue] != 1 || $moved >= 500} {
    continue
  }
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect $root
  incr moved
}

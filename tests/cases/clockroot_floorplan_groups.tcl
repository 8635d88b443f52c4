# =============================================================================
# clockroot_floorplan_groups.tcl
# Part of group 1 clocked from group 0, release 1.5
# =============================================================================

source [file join [file dirname [file normalize [info script]]] .. .. flow clockroot_mux.tcl]

set block [ord::get_db_block]
set root  [mux_output_net $block u_func_mux_0]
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

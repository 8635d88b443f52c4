# =============================================================================
# clock_tree_delay.tcl
# Four extra buffers behind the group 1 mux
# =============================================================================

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set mux    [$block findInst u_clocks.u_func_mux_1.u_clock_and_or]
set root   [[$mux findITerm Y] getNet]

for {set index 0} {$index < 4} {incr index} {
  set buffer [odb::dbInst_create $block $master "case_tree_delay_$index"]
  set net [odb::dbNet_create $block "case_tree_delay_net_$index"]
  $net setSigType CLOCK
  foreach load [$root getITerms] {
    if {[$load isInputSignal]} {
      set inst [$load getInst]
      set dont_touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $load disconnect
      $load connect $net
      $inst setDoNotTouch $dont_touch
    }
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$mux getLocation]
  $buffer setPlacementStatus PLACED
}

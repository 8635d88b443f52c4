# =============================================================================
# clockroot_clock_tree_delay.tcl
# Four extra buffers behind the group 1 mux, release 1.5
# =============================================================================

source [file join [file dirname [file normalize [info script]]] .. .. flow clockroot_mux.tcl]

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set mux    [[mux_output_iterm $block u_func_mux_1] getInst]
set root   [mux_output_net $block u_func_mux_1]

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

# =============================================================================
# eco.tcl
# Timing repair of one test mode on the routed mxu
# =============================================================================

# The flow times the functional mode alone, where test_mode holds the scan
# ports and the scan enable still. Their paths in shift and capture are
# repaired here on the routed database, one mode and corner a session as at
# sign-off, because the port delays count from the mean clock arrival of
# that mode and corner, found on extracted wires. New and resized cells are
# placed, and the nets that they touch lose their wires for eco_route.tcl.

set ::clock_tree_built 1
set mode   $::env(ECO_MODE)
set corner $::env(ECO_CORNER)

# -----------------------------------------------------------------------------
# Libraries, database and constraints
# -----------------------------------------------------------------------------

foreach file $::env(ECO_LIBS) {
  read_liberty $file
}
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(ECO_DONT_USE)

# The extracted parasitics reach the timer only through a SPEF file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(ECO_REPORTS)/${mode}_$corner.spef
write_spef $spef
read_spef $spef

read_sdc $::env(MXU_CONSTRAINTS)/mxu_$mode.sdc
set_propagated_clock [all_clocks]

puts "ECO $mode $corner before repair"
report_checks -path_delay min -format end -group_path_count 5
report_worst_slack -max -digits 1

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

remove_fillers
repair_timing -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN)

# Scan enable retiming
# The flop that retimes scan_en for group 0 takes the falling edge of the
# undelayed test clock, which has no tree, while the port delay of scan_en
# counts from the mean arrival at the end of the tree. A buffer on its clock
# pin moves that edge later until the half-cycle path meets setup with 20 ps
# to spare. Hold at that pin has the whole tree latency in hand.
set retime_margin 20.0
foreach data_pin [get_pins {u_clocks.scan_en_retimed*/D}] {
  set clock_pin [get_pins [get_full_name [$data_pin instance]]/CLK]
  for {set count 0} {$count < 8 && [get_property $data_pin slack_max] < $retime_margin} {incr count} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $clock_pin \
      -buffer_name scan_enable_retime_delay -net_name scan_enable_retime_clock
  }
  puts [format "ECO $mode $corner: %s setup slack %.1f ps after %d clock buffers" \
    [get_full_name $data_pin] [get_property $data_pin slack_max] $count]
}

# Only cells that the repair added or sized move; the rest stay where they
# were routed.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "ECO $mode $corner: wires of $touched nets taken up"

write_db $::env(ECO_OUTPUT)

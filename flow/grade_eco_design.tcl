# =============================================================================
# grade_eco_design.tcl
# Slew and capacitance repair on the routed grade layout
# =============================================================================

# The flow repairs slew and capacitance in the functional mode, where
# test_mode holds the scan enable nets still, so the timer gives them no
# transition. Sign-off judges every net as switching, and the group 0 scan
# enable root (an INVx1 under 7 buffers, 70 um of wire) read 0.36 ns of slew
# at SS against the 0.32 ns limit. The repair therefore runs here on the
# routed database with its extracted wires, at the slow corner, once in each
# mode given. New and resized cells are placed, and the nets that they touch
# lose their wires for eco_route.tcl.

set ::clock_tree_built 1
set mode $::env(ECO_MODE)

# -----------------------------------------------------------------------------
# Libraries, database and constraints
# -----------------------------------------------------------------------------

foreach file $::env(ECO_LIBS) {
  read_liberty $file
}
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(ECO_DONT_USE)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(ECO_REPORTS)/design_rules_$mode.spef
write_spef $spef
read_spef $spef

read_sdc $::env(MXU_CONSTRAINTS)/mxu_$mode.sdc
set_propagated_clock [all_clocks]

puts "ECO design rules $mode before repair"
report_check_types -max_slew -max_capacitance -violators

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

# A margin of 10% keeps the repaired nets under the limit after they are
# routed again.
remove_fillers
repair_design -slew_margin 10 -cap_margin 10

puts "ECO design rules $mode after repair"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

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

set changed 0
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "ECO design rules $mode: $changed cells added, sized or moved, wires of $touched nets taken up"

write_db $::env(ECO_OUTPUT)

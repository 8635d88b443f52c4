# =============================================================================
# clockroot_port_hold.tcl
# Input port buffers sized for hold, release 1.5
# =============================================================================

# Every switching input port has a buffer of its own, and where its path
# misses the hold margin of the repair steps, that buffer becomes the
# smallest of the kit's hold buffers that covers the miss, in place of a
# chain of inserted buffers. A size
# stays only where the path keeps its setup margin at this corner, and a
# buffer sized in an earlier session goes back to BUFx2 where it breaks
# that margin here, so the slow corner, which signs setup off, has the
# last word. The sized cells move to legal sites at the end, and their
# nets lose their wires for the router.

set ::clock_tree_built 1
set mode   $::env(ECO_MODE)
set corner $::env(ECO_CORNER)

foreach file $::env(ECO_LIBS) {
  read_liberty $file
}
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics of this database from the extractor that sign-off uses, run
# on its DEF before this session.
read_spef $::env(ECO_SPEF)

read_sdc $::env(MXU_CONSTRAINTS)/mxu_$mode.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Clock, reset and mode inputs keep their buffers.
set skipped {core_clk ctrl_clk test_clk core_rst_n ctrl_rst_n test_mode scan_en}
# The port buffers size to the margin of the repair steps (the hold goal,
# 1 ps for later steps and 3 ps for sign-off's timer at the functional
# muxes), on the sign-off extractor's parasitics. With the layout tool's
# own extraction, whose ring column clock wires came out up to 9 ps faster
# at FF, they took 16 ps (run 28). HB1xp67, smaller than the BUFx2 that it
# replaces, serves the ports that need the least delay.
set hold_masters {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set hold_margin  $::env(ECO_PORT_HOLD_MARGIN)
set setup_margin 20.0

set buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $skipped || [$bterm getNet] eq "NULL"} {
    continue
  }
  set loads [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [lindex $loads 0]
  if {[regexp {^(BUF|HB)\w+_ASAP7_75t_(\w+)$} [[$buffer getMaster] getName] -> kind threshold]} {
    lappend buffers [list $buffer $threshold]
  }
}

proc hold_slack {buffer} {
  return [get_property [get_pins [get_full_name [get_cells [$buffer getName]]]/Y] slack_min]
}

proc setup_slack {buffer} {
  return [get_property [get_pins [get_full_name [get_cells [$buffer getName]]]/Y] slack_max]
}

set restored 0
foreach entry $buffers {
  lassign $entry buffer threshold
  if {[string match HB* [[$buffer getMaster] getName]] && [setup_slack $buffer] < $setup_margin} {
    $buffer swapMaster [$db findMaster BUFx2_ASAP7_75t_$threshold]
    incr restored
  }
}

set sized 0
set missed 0
foreach entry $buffers {
  lassign $entry buffer threshold
  set slack [hold_slack $buffer]
  if {$slack >= $hold_margin} {
    continue
  }
  set original [$buffer getMaster]
  set done 0
  foreach name $hold_masters {
    set master [$db findMaster ${name}_ASAP7_75t_$threshold]
    if {$master eq "NULL" || [$master getName] eq [$original getName]} {
      continue
    }
    $buffer swapMaster $master
    if {[setup_slack $buffer] < $setup_margin} {
      break
    }
    if {[hold_slack $buffer] >= $hold_margin} {
      set done 1
      break
    }
  }
  if {$done} {
    incr sized
  } else {
    $buffer swapMaster $original
    incr missed
  }
}
puts "ECO $mode $corner: [llength $buffers] input port buffers, $sized sized for hold, $missed left to hold repair, $restored restored for setup"

# -----------------------------------------------------------------------------
# Placement and wires
# -----------------------------------------------------------------------------

remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
foreach entry $buffers {
  set buffer [lindex $entry 0]
  if {[dict get $before [$buffer getName]] ne [list [$buffer getMaster] {*}[$buffer getLocation]]} {
    $buffer setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

set touched 0
foreach entry $buffers {
  set buffer [lindex $entry 0]
  if {[dict get $before [$buffer getName]] eq [list [$buffer getMaster] {*}[$buffer getLocation]]} {
    continue
  }
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "ECO $mode $corner: wires of $touched nets taken up"

write_db $::env(ECO_OUTPUT)

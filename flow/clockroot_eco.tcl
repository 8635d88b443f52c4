# =============================================================================
# clockroot_eco.tcl
# Routed timing repair of release 1.5, one mode and corner a session
# =============================================================================

# The flow times the functional mode alone, where test_mode holds the scan
# ports and the scan enable still. Their paths in shift and capture, and the
# hold from the functional input ports, are repaired here on the routed
# database, one mode and corner a session as at sign-off, because the port
# delays count from the mean clock arrival of that mode and corner, found on
# extracted wires. New and resized cells are placed, and the nets that they
# touch lose their wires for eco_route.tcl.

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

# The parasitics of this database come from the extractor that sign-off
# uses, run on its DEF before this session. This tool's own extraction
# differed from it by up to 7.5 ps of hold slack at FF on paths between
# two group trees and on the ring inputs (runs 28 and 31).
read_spef $::env(ECO_SPEF)

read_sdc $::env(MXU_CONSTRAINTS)/mxu_$mode.sdc
set_propagated_clock [all_clocks]

# Shift output references
# In shift the registers spread over the four taps, so registers of every
# tree depth sit near the mean arrival, and the one that the port delays
# take as reference differed between this timer and sign-off: sign-off took
# the tap 3 scan enable flop, whose late arrival stood 60 ps above that of
# this timer's choice, and scan_out missed hold by 42 ps at FF. The output
# hold is therefore repaired against the latest late arrival among the
# registers within 5 ps of the nearest one to the mean.
if {$mode eq "shift"} {
  set mean [mean_clock_arrival test_clk]
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    if {[regexp {\(test_clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
      lappend arrivals [list $pin [expr {abs(($early + $late) / 2 - $mean)}] $late]
    }
  }
  if {[llength $arrivals] == 0} {
    error "recovery_eco: no register arrivals of test_clk"
  }
  set nearest [lindex [lsort -real -index 1 $arrivals] 0 1]
  set latest ""
  foreach entry $arrivals {
    lassign $entry pin gap late
    if {$gap <= $nearest + 5.0 && ($latest eq "" || $late > [lindex $latest 1])} {
      set latest [list $pin $late]
    }
  }
  set outputs [get_ports {scan_out[*] s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast
                          ring_out_data[*] ring_out_valid s_axil_awready s_axil_wready
                          s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*]
                          s_axil_rresp[*] s_axil_rvalid irq}]
  set_output_delay -clock test_clk -reference_pin [lindex $latest 0] -min 0 $outputs
  puts [format "ECO %s %s: output hold against %s, late arrival %.1f ps, mean %.1f ps" \
    $mode $corner [get_full_name [lindex $latest 0]] [lindex $latest 1] $mean]
}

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

# Every end under the hold margin is repaired up to it, and no end above
# it is padded. The margin is the hold goal of release 1.5 (6 ps), 1 ps
# for the changes of the later steps and 3 ps for a late transition that
# sign-off's timer adds at the functional muxes (see the Makefile). Without
# -hold_missed_only, a margin of 0 or more also padded every end that met
# it narrowly, up to 0.6% of the area.
remove_fillers
repair_timing -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only

# Scan enable retiming
# The flop that retimes scan_en for group 0 takes the falling edge of the
# undelayed test clock, which has no tree, while the port delay of scan_en
# counts from the mean arrival at the end of the tree. A buffer on its clock
# pin moves that edge later until the half-cycle path meets setup with 35 ps
# to spare, the capture setup goal of release 1.5 (30 ps) and 5 ps for the
# difference between the layout tool's extraction and sign-off's. Hold at
# that pin has the whole tree latency in hand.
set retime_margin 35.0
foreach data_pin [get_pins {u_clocks.scan_en_retimed*/D}] {
  set clock_pin [get_pins [get_full_name [$data_pin instance]]/CLK]
  for {set count 0} {$count < 8 && [get_property $data_pin slack_max] < $retime_margin} {incr count} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $clock_pin \
      -buffer_name scan_enable_retime_delay -net_name scan_enable_retime_clock
  }
  puts [format "ECO $mode $corner: %s setup slack %.1f ps after %d clock buffers" \
    [get_full_name $data_pin] [get_property $data_pin slack_max] $count]
}

# Hold buffers by class
# Each new buffer is traced back through buffers to the driver of its chain
# and forward through buffers to the pins that the chain feeds. A chain that starts
# at an input port or ends at an output port is a port path, one that ends
# on a scan input a scan path, and the rest functional paths.
proc new_cell {inst} {
  global before
  return [expr {![dict exists $before [$inst getName]]}]
}

proc chain_driver {inst} {
  for {set depth 0} {$depth < 256} {incr depth} {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"
        || ![string match BUF* [[$driver getMaster] getName]]} {
      return cell
    }
    set inst $driver
  }
  return cell
}

proc chain_sinks {inst} {
  set sinks {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    set net [[$current findITerm Y] getNet]
    foreach bterm [$net getBTerms] {
      lappend sinks [list port port]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[$load findITerm Y] ne "NULL" && [string match BUF* [[$load getMaster] getName]]} {
        lappend queue $load
      } else {
        lappend sinks [list [[$iterm getMTerm] getName] [lindex [split [$load getName] .] 0]]
      }
    }
  }
  return $sinks
}

set classes [dict create scan 0 functional 0 port 0]
set modules [dict create]
foreach inst [$block getInsts] {
  if {![new_cell $inst] || [$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} {
    continue
  }
  set sinks [chain_sinks $inst]
  set pins [lmap sink $sinks {lindex $sink 0}]
  if {[chain_driver $inst] eq "port" || "port" in $pins} {
    set class port
  } elseif {"SI" in $pins} {
    set class scan
  } else {
    set class functional
  }
  dict incr classes $class
  set sink_module [lindex $sinks 0 1]
  dict incr modules "$class $sink_module"
}
puts "ECO $mode $corner: hold buffers by class: [join [lmap {key value} $classes {list $key $value}] {, }]"
foreach {key value} [lsort -stride 2 -index 1 -integer -decreasing $modules] {
  puts [format "ECO %s %s: %-34s %5d" $mode $corner $key $value]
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

# =============================================================================
# clockroot_cts.tcl
# Clock scheduling and timing repair of release 1.5 behind the tree
# =============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set db    [ord::get_db]
source $::env(MXU_FLOW_DIR)/clockroot_mux.tcl

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# -----------------------------------------------------------------------------
# Clock ports to the root muxes
# -----------------------------------------------------------------------------

# The tree builder evens out the group trees with buffers in front of the
# root muxes, on core_clk only. The test clock then reaches the groups
# without them, and in capture the element groups were clocked up to 37 ps
# ahead of the rest, which cost over a thousand hold buffers. So every tree
# buffer from a clock port up to the functional muxes is taken out, and the
# trees are evened out behind the muxes instead, where both clocks pass.
# On test_clk the walk passes the delay line and the test muxes, whose
# stagger must stay as drawn.
proc remove_root_buffers {block port keep_port_buffer} {
  set removed 0
  set port_net [[$block findBTerm $port] getNet]
  set queue [list $port_net]
  set seen  [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set again 1
    while {$again} {
      set again 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match clkbuf_* [$inst getName]]} {
          continue
        }
        set out_net [output_net $inst]
        if {$keep_port_buffer && $net eq $port_net} {
          lappend queue $out_net
          continue
        }
        foreach load [$out_net getITerms] {
          set load_inst [$load getInst]
          if {$load_inst ne $inst} {
            set dont_touch [$load_inst isDoNotTouch]
            $load_inst setDoNotTouch 0
            $load disconnect
            $load connect $net
            $load_inst setDoNotTouch $dont_touch
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        incr removed
        set again 1
        break
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set passes [expr {[string match u_clocks.u_delay_* [$inst getName]]
                        || [string match u_clocks.u_test_mux_* [$inst getName]]}]
      if {[$iterm isInputSignal] && $passes} {
        set out_net [output_net $inst]
        if {![dict exists $seen [$out_net getName]]} {
          dict set seen [$out_net getName] 1
          lappend queue $out_net
        }
      }
    }
  }
  return $removed
}

# The buffer at the port of each functional clock stays, since every
# switching port must meet a buffer before logic, and it feeds all muxes
# of its clock alike.
foreach {port keep} {test_clk 0 core_clk 1 ctrl_clk 1} {
  puts "Tree buffers removed between $port and the root muxes: [remove_root_buffers $block $port $keep]"
}

# The tree builder also buffers the nets between the cells of a root mux,
# which only lengthens the mux and leaves it two outputs. A buffer whose
# chain of tree buffers ends only on cells of the same mux is taken out.
proc buffer_chain_ends {inst} {
  set ends {}
  set queue [list [output_net $inst]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return {}
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set reader [$iterm getInst]
      if {[string match clkbuf_* [$reader getName]]} {
        lappend queue [output_net $reader]
      } else {
        lappend ends $reader
      }
    }
  }
  return $ends
}

proc remove_mux_buffers {block mux} {
  set prefix "[mux_path $mux]."
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach cell [mux_cells $block $mux] {
      set net [output_net $cell]
      foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match clkbuf_* [$buffer getName]]} {
          continue
        }
        set ends [buffer_chain_ends $buffer]
        set inside [llength $ends]
        foreach end $ends {
          if {[string first $prefix [$end getName]] != 0} {
            set inside 0
          }
        }
        if {!$inside} {
          continue
        }
        set out_net [output_net $buffer]
        foreach load [$out_net getITerms] {
          set load_inst [$load getInst]
          if {$load_inst ne $buffer && [$load isInputSignal]} {
            set dont_touch [$load_inst isDoNotTouch]
            $load_inst setDoNotTouch 0
            $load disconnect
            $load connect $net
            $load_inst setDoNotTouch $dont_touch
          }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $out_net
        incr removed
        set again 1
        break
      }
      if {$again} {
        break
      }
    }
  }
  return $removed
}

set mux_buffers 0
foreach mux $clock_root_muxes {
  incr mux_buffers [remove_mux_buffers $block $mux]
}
puts "Tree buffers removed inside the root muxes: $mux_buffers"

# -----------------------------------------------------------------------------
# Macro clocks
# -----------------------------------------------------------------------------

foreach entry $::macro_clock_pins {
  lassign $entry iterm net
  $iterm connect $net
}

# The macro clock gates of a group hang on a buffer beside the group's root
# mux, so a macro takes its clock ahead of the registers that feed it.
set gates_of_root [dict create]
foreach entry $::macro_clock_gates {
  lassign $entry iterm net
  dict lappend gates_of_root [$net getName] $iterm
}

set buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]
set root_master   [$db findMaster BUFx24_ASAP7_75t_L]
set index 0
dict for {root_name gate_pins} $gates_of_root {
  set root_net [$block findNet $root_name]
  set mux [[driver_of $root_net] getInst]
  set buffer [odb::dbInst_create $block $root_master "macro_clock_buffer_$index"]
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  foreach pin $gate_pins {
    $pin connect $net
  }
  set mux_box [$mux getBBox]
  $buffer setLocation [$mux_box xMin] [expr {[$mux_box yMax] + round(0.54 * $dbu)}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts "Macro clock buffer $index on [$mux getName]: [llength $gate_pins] gates"

  # The gates stand up to 90 um from the root, under their macros, and one
  # wire from the root put their clock 20 ps behind the registers that
  # drive the macros at FF. Each run of gates within 40 um of each other
  # takes a buffer of its own in its middle, so that the long wire is driven
  # by the root buffer alone and the macros lead their registers.
  set gates [lsort -integer -index 1 [lmap pin $gate_pins {
    list $pin [lindex [[$pin getInst] getLocation] 0] [lindex [[$pin getInst] getLocation] 1]
  }]]
  set runs {}
  set run {}
  foreach gate $gates {
    if {[llength $run] > 0 && [lindex $gate 1] - [lindex $run 0 1] > round(40.0 * $dbu)} {
      lappend runs $run
      set run {}
    }
    lappend run $gate
  }
  lappend runs $run
  set run_index 0
  foreach run $runs {
    set local [odb::dbInst_create $block $buffer_master "macro_clock_buffer_${index}_$run_index"]
    set local_net [odb::dbNet_create $block "macro_clock_${index}_$run_index"]
    $local_net setSigType CLOCK
    [$local findITerm A] connect $net
    [$local findITerm Y] connect $local_net
    set xs [lmap gate $run {lindex $gate 1}]
    set ys [lmap gate $run {lindex $gate 2}]
    foreach gate $run {
      set pin [lindex $gate 0]
      $pin disconnect
      $pin connect $local_net
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {[tcl::mathfunc::min {*}$ys] - round(1.08 * $dbu)}]
    $local setLocation $x $y
    $local setPlacementStatus PLACED
    $local setDoNotTouch 1
    puts "Macro clock buffer ${index}_$run_index: [llength $run] gates"
    incr run_index
  }
  incr index
}
puts "Macro clock pins back on their gates: [llength $::macro_clock_pins]"

# -----------------------------------------------------------------------------
# Constraints with the tree
# -----------------------------------------------------------------------------

# The port delays count from the mean clock arrival at the registers, which
# the constraints give only once the tree is marked as built.
set ::clock_tree_built 1
source $::env(MXU_SDC)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Group trees evened out behind their muxes
# -----------------------------------------------------------------------------

# Each tree takes delay buffers right behind its root mux until the mean
# register arrivals of all five trees at the slow corner are within half a
# buffer of the latest. The buffers sit behind the muxes, so the trees stay
# even in capture, and in shift they keep the drawn stagger. The macro clock
# buffer stays on the mux output, so the macros keep their lead. Each step is
# a BUFx4, or the faster BUFx6f or BUFx12f where that leaves the tree nearer
# the latest, and a step that brings it no nearer is taken back: with BUFx4
# steps alone the routed trees of release 1.5 stood 21.5 ps apart at SS, over
# the 15 ps that the clock tree check allows.
set root_muxes {u_clocks.u_func_mux_0 u_clocks.u_func_mux_1 u_clocks.u_func_mux_2
                u_clocks.u_func_mux_3 u_clocks.u_ctrl_mux}

# Register clock pins of a tree, found forward through buffers and gates.
proc tree_registers {block root_net} {
  set pins  {}
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match macro_clock_buffer_* [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[regexp {^(BUF|INV|ICG|CKINV)} $master]} {
        set out_net [output_net $inst]
        if {$out_net ne "NULL"} {
          lappend queue $out_net
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins "[$inst getName]/CLK"
      }
    }
  }
  return $pins
}

proc mean_arrival {pin_names scene} {
  set sum 0.0
  set count 0
  foreach name $pin_names {
    set pin [get_pins -quiet [string map {\\ {}} $name]]
    if {$pin eq ""} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    if {[regexp {\(\S+ \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "cts_post: no register arrivals among [llength $pin_names] clock pins"
  }
  return [expr {$sum / $count}]
}

proc root_net {block mux_name} {
  return [mux_output_net $block $mux_name]
}

proc root_cell {block mux_name} {
  return [[mux_output_iterm $block $mux_name] getInst]
}

set scenes [lmap scene [sta::scenes] {$scene name}]
set slow_scene [lindex [lsearch -inline -all -glob $scenes *slow*] 0]
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]

set registers [dict create]
set means     [dict create]
foreach mux $root_muxes {
  dict set registers $mux [tree_registers $block [root_net $block $mux]]
  dict set means $mux [mean_arrival [dict get $registers $mux] $slow_scene]
}

set delay_buffers {}
set latest [tcl::mathfunc::max {*}[dict values $means]]
foreach mux $root_muxes {
  set step_delay 0.0
  for {set count 0} {$count < 24} {incr count} {
    set mean [dict get $means $mux]
    set gap [expr {$latest - $mean}]
    puts [format "Tree balance %s: %d registers, mean %.1f ps, %.1f ps behind the latest" \
      $mux [llength [dict get $registers $mux]] $mean $gap]
    if {$count > 0} {
      set step_delay [expr {$last_gap - $gap}]
    }
    if {$gap < max($step_delay / 2, 5.0)} {
      break
    }
    set last_gap $gap

    set mux_inst [root_cell $block $mux]
    set root [root_net $block $mux]
    set buffer [odb::dbInst_create $block $delay_master "[string map {u_clocks.u_ {}} $mux]_delay_$count"]
    set net [odb::dbNet_create $block "[string map {u_clocks.u_ {}} $mux]_delay_net_$count"]
    $net setSigType CLOCK
    foreach load [$root getITerms] {
      if {[$load isInputSignal] && ![string match macro_clock_buffer_* [[$load getInst] getName]]} {
        $load disconnect
        $load connect $net
      }
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    set mux_box [$mux_inst getBBox]
    $buffer setLocation [$mux_box xMin] [expr {[$mux_box yMax] + round(0.54 * $dbu)}]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set best_master [[$buffer getMaster] getName]
    set best_mean [mean_arrival [dict get $registers $mux] $slow_scene]
    foreach master {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
      $buffer swapMaster [$db findMaster $master]
      estimate_parasitics -placement
      set trial_mean [mean_arrival [dict get $registers $mux] $slow_scene]
      if {abs($latest - $trial_mean) < abs($latest - $best_mean)} {
        set best_master $master
        set best_mean $trial_mean
      }
    }
    $buffer swapMaster [$db findMaster $best_master]
    if {abs($latest - $best_mean) >= $gap} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $root
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      puts [format "Tree balance %s: no step brings it closer than %.1f ps" $mux $gap]
      break
    }
    lappend delay_buffers $buffer
    estimate_parasitics -placement
    dict set means $mux [mean_arrival [dict get $registers $mux] $slow_scene]
  }
}
foreach buffer $delay_buffers {
  $buffer setDoNotTouch 1
}
puts "Tree balance: [llength $delay_buffers] delay buffers behind the root muxes"

# -----------------------------------------------------------------------------
# Ring input registers ahead of the mean arrival
# -----------------------------------------------------------------------------

# Port delays count from the mean register arrival, and a port path gets
# no credit for the clock path that it shares with the reference, so each
# picosecond that a port register is clocked behind the reference, and the
# derates of the whole tree, must be padded. No level of the group tree
# clocks the ring input stage early enough at the west edge, so its clock
# gates take their clock from the root mux of their group, through a buffer
# beside the mux, one in the middle of the gates and one beside each run of
# gates. Every tree then takes common delay buffers behind its mux, ahead of
# all loads but the macro and ring root buffers, until the ring registers
# lead the mean by 25 ps at the fast corner, or until one more step would
# take their lead at the slow corner past 45 ps, as placement estimates it.
# In release 1.5 the routed wires widened that lead by up to 11 ps, and the
# clock tree check allows 57.5 ps, inside the 62.5 ps of the clocks check.
# The macros gain the same lead. What the ring ports still miss in
# capture is covered by their port buffers after routing. The ring
# registers feed only the far ring stage, whose paths have the cycle in
# hand. The load stream entries stay on the tree: clocked 40 ps early, they
# moved their padding onto their own short paths into the load unit and the
# scan chains, over twice the cells that their inputs take.
set ring_gate_pattern {u_ring_in.data_group*.u_clock_gate.u_icg}
set ring_target -25.0
set ring_limit  -45.0

proc remove_idle_buffers {block net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [[driver_of $net] getInst]
    if {![string match clkbuf_* [$inst getName]]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc centre {insts} {
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  return [list [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
               [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]]
}

set ring_gates [lmap name [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $ring_gate_pattern] {
  $block findInst [string map {\\ {}} $name]
}]
if {[llength $ring_gates] == 0} {
  error "clockroot_cts: no clock gate matches $ring_gate_pattern"
}
set ring_registers {}
foreach gate $ring_gates {
  lappend ring_registers {*}[tree_registers $block [output_net $gate]]
}
set ring_mux ""
foreach mux $root_muxes {
  if {[lindex $ring_registers 0] in [dict get $registers $mux]} {
    set ring_mux $mux
  }
}

# The ring registers are held in the west column by a region, and the
# legalizer keeps all other cells out of it, so the tree builder's leaf
# buffers of the ring stood east of the column, those of the upper groups
# up to 35 um below their registers, where the macro band ends. Each leaf
# buffer joins the column's group and goes to the middle of its registers,
# and each gate goes to the middle of its leaf buffers.
set ring_column [$block findGroup ring_west]
foreach gate $ring_gates {
  set leaves {}
  foreach load [[output_net $gate] getITerms] {
    set leaf [$load getInst]
    if {![$load isInputSignal] || ![string match clkbuf_* [$leaf getName]]} {
      continue
    }
    set sinks {}
    foreach sink [[output_net $leaf] getITerms] {
      if {[$sink isInputSignal]} {
        lappend sinks [$sink getInst]
      }
    }
    $ring_column addInst $leaf
    $leaf setLocation {*}[centre $sinks]
    lappend leaves $leaf
  }
  if {[llength $leaves] > 0} {
    $gate setLocation {*}[centre $leaves]
  }
}

set old_nets [lsort -unique [lmap gate $ring_gates {[$gate findITerm CLK] getNet}]]
set mux_net [root_net $block $ring_mux]
set mux_box [[root_cell $block $ring_mux] getBBox]
set ring_root [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_L] ring_clock_root]
set ring_root_net [odb::dbNet_create $block ring_clock_root_net]
$ring_root_net setSigType CLOCK
[$ring_root findITerm A] connect $mux_net
[$ring_root findITerm Y] connect $ring_root_net
$ring_root setLocation [$mux_box xMax] [expr {[$mux_box yMax] + round(0.54 * $dbu)}]
$ring_root setPlacementStatus PLACED
$ring_root setDoNotTouch 1

# The root buffer drives the long wire to a buffer in the middle of the
# gates, which drives a buffer beside each run of gates within 12 um. With
# the root buffer driving runs along the column, the top group, 165 um
# from the root, was 16 ps behind the lowest at SS.
set ring_spine [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_L] ring_clock_spine]
set ring_spine_net [odb::dbNet_create $block ring_clock_spine_net]
$ring_spine_net setSigType CLOCK
[$ring_spine findITerm A] connect $ring_root_net
[$ring_spine findITerm Y] connect $ring_spine_net
$ring_column addInst $ring_spine
$ring_spine setLocation {*}[centre $ring_gates]
$ring_spine setPlacementStatus PLACED
$ring_spine setDoNotTouch 1

set gates [lsort -integer -index 1 [lmap gate $ring_gates {list $gate [lindex [$gate getLocation] 1]}]]
set runs {}
set run {}
foreach gate $gates {
  if {[llength $run] > 0 && [lindex $gate 1] - [lindex $run 0 1] > round(12.0 * $dbu)} {
    lappend runs $run
    set run {}
  }
  lappend run $gate
}
lappend runs $run
set run_index 0
foreach run $runs {
  set run_gates [lmap gate $run {lindex $gate 0}]
  set ring_buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] ring_clock_buffer_$run_index]
  set ring_net [odb::dbNet_create $block ring_clock_net_$run_index]
  $ring_net setSigType CLOCK
  [$ring_buffer findITerm A] connect $ring_spine_net
  [$ring_buffer findITerm Y] connect $ring_net
  foreach gate $run_gates {
    set pin [$gate findITerm CLK]
    $pin disconnect
    $pin connect $ring_net
  }
  $ring_column addInst $ring_buffer
  $ring_buffer setLocation {*}[centre $run_gates]
  $ring_buffer setPlacementStatus PLACED
  $ring_buffer setDoNotTouch 1
  incr run_index
}
puts "Ring clock: [llength $ring_gates] gates in [llength $runs] runs"
foreach old $old_nets {
  remove_idle_buffers $block $old
}
detailed_placement

set fast_scene [lindex [lsearch -inline -all -glob $scenes *fast*] 0]
set core_registers {}
foreach mux {u_clocks.u_func_mux_0 u_clocks.u_func_mux_1 u_clocks.u_func_mux_2 u_clocks.u_func_mux_3} {
  lappend core_registers {*}[dict get $registers $mux]
}

# Lead of the ring registers, and common delay behind the muxes. A full
# step of one BUFx4 takes about 30 ps at the slow corner, which left the
# ring registers 26 to 37 ps ahead there, well inside the window, while the
# derates and pin capacitance ranges of the long clock path took back their
# lead at the fast corner. A step that would pass the limit therefore tries
# the faster BUFx6f and BUFx12f in its place, and is taken back only when
# even the fastest passes it.
set step_masters {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

proc ring_offsets {ring_registers core_registers scenes} {
  estimate_parasitics -placement
  set offsets {}
  foreach scene $scenes {
    lappend offsets [expr {[mean_arrival $ring_registers $scene] - [mean_arrival $core_registers $scene]}]
  }
  return $offsets
}

for {set count 0} {$count < 4} {incr count} {
  lassign [ring_offsets $ring_registers $core_registers [list $slow_scene $fast_scene]] slow fast
  puts [format "Ring clock: %d gates, %d registers, %.1f ps from the mean at the slow corner, %.1f at the fast one, after %d common delay buffers" \
    [llength $ring_gates] [llength $ring_registers] $slow $fast $count]
  if {$fast <= $ring_target} {
    break
  }
  set step_buffers {}
  foreach mux $root_muxes {
    set mux_inst [root_cell $block $mux]
    set root [root_net $block $mux]
    set name [string map {u_clocks.u_ {}} $mux]
    set buffer [odb::dbInst_create $block $delay_master "${name}_common_delay_$count"]
    set net [odb::dbNet_create $block "${name}_common_delay_net_$count"]
    $net setSigType CLOCK
    foreach load [$root getITerms] {
      set load_inst [$load getInst]
      set load_name [$load_inst getName]
      if {[$load isInputSignal] && ![string match macro_clock_buffer_* $load_name] && $load_name ne "ring_clock_root"} {
        set dont_touch [$load_inst isDoNotTouch]
        $load_inst setDoNotTouch 0
        $load disconnect
        $load connect $net
        $load_inst setDoNotTouch $dont_touch
      }
    }
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    set box [$mux_inst getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMax] + round(0.54 * $dbu)}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    lappend step_buffers $buffer
  }
  detailed_placement

  set fits 0
  foreach master $step_masters {
    foreach buffer $step_buffers {
      if {[[$buffer getMaster] getName] ne $master} {
        $buffer setDoNotTouch 0
        $buffer swapMaster [$db findMaster $master]
        $buffer setDoNotTouch 1
      }
    }
    lassign [ring_offsets $ring_registers $core_registers [list $slow_scene $fast_scene]] step_slow step_fast
    puts [format "Ring clock: common delay step %d on %s, %.1f ps at the slow corner, %.1f at the fast one" \
      $count $master $step_slow $step_fast]
    if {$step_slow >= $ring_limit} {
      set fits 1
      break
    }
  }
  if {!$fits} {
    foreach buffer $step_buffers {
      set in_net [[$buffer findITerm A] getNet]
      set out_net [[$buffer findITerm Y] getNet]
      foreach load [$out_net getITerms] {
        set load_inst [$load getInst]
        if {$load_inst ne $buffer && [$load isInputSignal]} {
          set dont_touch [$load_inst isDoNotTouch]
          $load_inst setDoNotTouch 0
          $load disconnect
          $load connect $in_net
          $load_inst setDoNotTouch $dont_touch
        }
      }
      $buffer setDoNotTouch 0
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out_net
    }
    detailed_placement
    puts "Ring clock: common delay step $count taken back"
    break
  }
}

detailed_placement
estimate_parasitics -placement

report_clock_skew
report_clock_latency -digits 1

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Hold from the input ports is left to the routed ECO, which times one
# corner a session on extracted wires. Here the estimated leaf wires of the
# tall ring column put the ring registers 46 ps behind the port reference
# at FF, against 16 ps once routed, and the repair padded every ring input
# with about six buffers. This setting is part of the layout database only,
# never of the sign-off constraints, and the later flow stages keep it.
set_false_path -hold -from [all_inputs]

# The spare flops keep the master of their island's cell table, so the
# repair buffers their nets rather than sizing them. They are free again
# afterwards, as the spare cell rules ask of a flop in a chain.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[a-z]+[0-9]+_flop[01]$} [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend spare_flops $inst
  }
}

repair_timing_helper

foreach flop $spare_flops {
  $flop setDoNotTouch 0
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# =============================================================================
# clockroot_scan_insert.tcl
# Swap of register flops to scan flops, release 1.5
# =============================================================================

# Every DFFHQN becomes the SDFH of the same drive and threshold. Both store
# the complement of D on QN, so the swap keeps each register's polarity. A
# chain of SDFH inverts once per stage, and the chain description records it.
# Synchronizer flops and the scan enable retiming flops stay plain.

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Group clocks and scan enables
# -----------------------------------------------------------------------------

source $::env(MXU_FLOW_DIR)/clockroot_mux.tcl

# Group g runs on the output of its functional clock mux, and its scan enable
# is the select of its test clock mux. The control registers' clock joins
# group 3.
set group_of_net   [dict create]
set enable_of_group [dict create]
for {set group 0} {$group < 4} {incr group} {
  dict set group_of_net [[mux_output_net $block u_func_mux_$group] getName] $group
  dict set enable_of_group $group [mux_select_net $block u_test_mux_$group]
}
dict set group_of_net [[mux_output_net $block u_ctrl_mux] getName] 3

# Walks from a clock pin back through clock gates and buffers to a group
# clock, and gives -1 where the walk ends elsewhere.
proc clock_group {iterm group_of_net} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[dict exists $group_of_net [$net getName]]} {
      return [dict get $group_of_net [$net getName]]
    }
    set driver ""
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver [$net_iterm getInst]
      }
    }
    if {$driver eq ""} {
      return -1
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return -1
    }
  }
  return -1
}

# -----------------------------------------------------------------------------
# Flops to swap
# -----------------------------------------------------------------------------

set kept_plain {}
set to_swap    {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match DFF* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {[string match u_clocks.* $name] || [string match *u_sync_flop_* $name]} {
    lappend kept_plain $name
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive threshold]} {
    error "scan_insert: no scan twin for $name ([$master getName])"
  }
  set group [clock_group [$inst findITerm CLK] $group_of_net]
  if {$group < 0} {
    error "scan_insert: clock of $name reaches no group clock"
  }
  lappend to_swap [list $inst "SDFHx${drive}_ASAP7_75t_${threshold}" $group]
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

# The scan flop has two more pins than the plain one, so it is a new instance
# that takes over the old name, place, nets and placement group. SE goes to the group's scan
# enable at once. SI reads the flop's own QN until the chains are stitched,
# so no pin floats in between.
set count [dict create 0 0 1 0 2 0 3 0]
foreach entry $to_swap {
  lassign $entry old master_name group
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan_insert: library cell $master_name not loaded"
  }
  set name [$old getName]
  set clock_net [[$old findITerm CLK] getNet]
  set data_net  [[$old findITerm D] getNet]
  set out_net   [[$old findITerm QN] getNet]
  set dont_touch [$old isDoNotTouch]
  set placement_group [$old getGroup]

  odb::dbInst_destroy $old
  set new [odb::dbInst_create $block $master $name]
  [$new findITerm CLK] connect $clock_net
  [$new findITerm D]   connect $data_net
  [$new findITerm QN]  connect $out_net
  [$new findITerm SE]  connect [dict get $enable_of_group $group]
  [$new findITerm SI]  connect $out_net
  $new setDoNotTouch $dont_touch
  if {$placement_group ne "NULL"} {
    $placement_group addInst $new
  }
  odb::dbIntProperty_create $new scan_group $group
  dict incr count $group
}

set total [llength $to_swap]
puts "Scan flops: $total, left plain: [llength $kept_plain] ([join $kept_plain {, }])"
dict for {group flops} $count {
  puts [format "Scan group %d: %5d flops, %4.1f%%" $group $flops [expr {100.0 * $flops / max($total, 1)}]]
}

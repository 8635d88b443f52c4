# =============================================================================
# handoff_abstract.tcl
# Abstract, pin order and scan chains of mxu
# =============================================================================

read_db $::env(HANDOFF_DATABASE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

# Every layer that the block uses is blocked over the whole die, so the parent
# routes over the block on none of them and reaches the pins from the edge.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# -----------------------------------------------------------------------------
# Pin order
# -----------------------------------------------------------------------------

# Each signal pin is given the die edge that it lies nearest to, and the pins
# of an edge are listed by rising x or y. The supply pins are the M9 straps
# over the die and are left out.
set pins_on_edge [dict create]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box  [lindex [$bpin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  set gaps [list \
    south [expr {$y - [$die yMin]}] \
    east  [expr {[$die xMax] - $x}] \
    north [expr {[$die yMax] - $y}] \
    west  [expr {$x - [$die xMin]}]]
  set edge  south
  set least [dict get $gaps south]
  foreach {side gap} $gaps {
    if {$gap < $least} {
      set edge  $side
      set least $gap
    }
  }
  set along [expr {$edge in {south north} ? $x : $y}]
  set rank  [lsearch {south east north west} $edge]

  lappend rows [list $rank $along [$bterm getName] [string tolower [$bterm getIoType]] $edge \
    [[$box getTechLayer] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set rows [lsort -integer -index 1 $rows]
set rows [lsort -integer -index 0 $rows]

set stream [open $::env(HANDOFF_PINS) w]
puts $stream "port,direction,edge,layer,x_um,y_um"
foreach row $rows {
  lassign $row rank along name direction edge layer x y
  puts $stream [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $edge $layer $x $y]
  dict incr pins_on_edge $edge
}
close $stream
puts "Pins: [llength $rows] ([join [lmap {edge count} $pins_on_edge {format "%s %d" $edge $count}] {, }])"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] handoff_scan.tcl]

# The chain file lists each flop and lockup latch in shift order.
set members [dict create]
set stream [open $::env(HANDOFF_CHAINS_IN)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line chain position name group
  dict lappend members $chain [list $name $group]
}
close $stream

set stream [open $::env(HANDOFF_CHAINS) w]
puts $stream [format "%-6s %-7s %-13s %-14s %-8s %s" chain length head_port tail_port groups lockup_latches]
set faults 0
foreach chain [lsort -integer [dict keys $members]] {
  set flops   {}
  set latches {}
  set groups  {}
  foreach member [dict get $members $chain] {
    lassign $member name group
    if {[string match scan_lockup_* $name]} {
      lappend latches $name
    } else {
      lappend flops $name
    }
    if {[lindex $groups end] ne $group} {
      lappend groups $group
    }
  }
  set head_port "scan_in\[$chain\]"
  set tail_port "scan_out\[$chain\]"

  # Head and tail as wired in the database
  set first [$block findInst [lindex [dict get $members $chain] 0 0]]
  set last  [$block findInst [lindex $flops end]]
  if {$first eq "NULL" || $last eq "NULL"} {
    puts "Chain $chain: an end of the chain file is not in the database"
    incr faults
    continue
  }
  set first_input [expr {[string match DLL* [[$first getMaster] getName]] ? "D" : "SI"}]
  set head_gate [trace_back [[$first findITerm $first_input] getNet] is_port_gate]
  set head_source [expr {$head_gate eq "NULL" ? "" : [source_port [[$head_gate findITerm A] getNet]]}]
  if {$head_source ne $head_port} {
    puts "Chain $chain: [lindex [dict get $members $chain] 0 0] is not fed from $head_port"
    incr faults
  }
  set tail_gate [trace_back [[$block findBTerm $tail_port] getNet] is_port_gate]
  set tail_flop [expr {$tail_gate eq "NULL" ? "NULL" : [trace_back [[$tail_gate findITerm A] getNet] is_storage]}]
  if {$tail_flop ne $last} {
    puts "Chain $chain: $tail_port is not driven from [lindex $flops end]"
    incr faults
  }

  puts $stream [format "%-6d %-7d %-13s %-14s %-8s %s" $chain [llength $flops] $head_port $tail_port \
    [join $groups ,] [expr {[llength $latches] ? [join $latches ,] : "none"}]]
}
puts "Chains: [dict size $members], faults: $faults"

# -----------------------------------------------------------------------------
# Scan enable retiming
# -----------------------------------------------------------------------------

set group_flops [dict create]
dict for {chain chain_members} $members {
  foreach member $chain_members {
    lassign $member name group
    if {![string match scan_lockup_* $name]} {
      dict incr group_flops $group
    }
  }
}

set retiming [retiming_flops $block]

puts $stream ""
puts $stream [format "%-6s %-11s %-14s %-40s %-6s %s" group scan_flops enabled_flops retiming_flop clock edge]
foreach group [lsort -integer [dict keys $group_flops]] {
  if {![dict exists $retiming $group]} {
    puts "Group $group: no scan enable retiming flop"
    incr faults
    continue
  }
  set inst  [dict get $retiming $group]
  lassign [retiming_figures $inst] edge tap enabled
  set flops [dict get $group_flops $group]
  if {$tap ne $group || $edge ne "falling" || $enabled != $flops} {
    puts "Group $group: [$inst getName] takes tap $tap on the $edge edge and enables $enabled of $flops scan flops"
    incr faults
  }
  puts $stream [format "%-6s %-11d %-14d %-40s %-6s %s" $group $flops $enabled \
    [string map {\\ ""} [$inst getName]] "tap $tap" $edge]
}
close $stream

puts "Retiming: [dict size $retiming] groups, faults: $faults"
if {$faults} {
  exit 1
}

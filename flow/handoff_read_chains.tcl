# =============================================================================
# handoff_read_chains.tcl
# Read-back of the mxu chain description against the layout
# =============================================================================

source [file join [file dirname [info script]] handoff_scan.tcl]

read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Chain description
# -----------------------------------------------------------------------------

# Two tables, chains and then scan enable retiming, each under its header
set chains   [dict create]
set groups   [dict create]
set table    ""
set stream [open $::env(HANDOFF_CHAINS)]
while {[gets $stream line] >= 0} {
  switch -glob -- $line {
    "chain *" { set table chains; continue }
    "group *" { set table groups; continue }
    ""        { continue }
  }
  switch -- $table {
    chains {
      lassign $line chain length head tail crossed latches
      dict set chains $chain [list $length $head $tail [expr {$latches eq "none" ? {} : [split $latches ,]}]]
    }
    groups {
      lassign $line group flops enabled flop clock_word tap edge
      dict set groups $group [list $flops $enabled $tap $edge]
    }
    default {
      error "read-back: no table header before '$line'"
    }
  }
}
close $stream

# -----------------------------------------------------------------------------
# Chains in the layout
# -----------------------------------------------------------------------------

set faults 0
set tails {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    lappend tails $chain
  }
}
if {[llength $tails] != [dict size $chains]} {
  puts "FAIL chains: the layout has [llength $tails] scan outputs and the description [dict size $chains] chains"
  incr faults
}

set flop_total  0
set latch_total 0
foreach chain [lsort -integer $tails] {
  lassign [walk_chain $block "scan_out\[$chain\]"] elements head
  set latches [lmap inst $elements {expr {[string match DLL* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]
  set length  [expr {[llength $elements] - [llength $latches]}]
  incr flop_total  $length
  incr latch_total [llength $latches]

  if {![dict exists $chains $chain]} {
    puts "FAIL chain $chain: not in the description"
    incr faults
    continue
  }
  set found [list $length $head "scan_out\[$chain\]" $latches]
  if {$found ne [dict get $chains $chain]} {
    puts "FAIL chain $chain: the layout has length, head, tail and latches '$found', the description '[dict get $chains $chain]'"
    incr faults
  }
}

set retiming [retiming_flops $block]
dict for {group figures} $groups {
  lassign $figures flops enabled tap edge
  if {![dict exists $retiming $group]} {
    puts "FAIL group $group: no scan enable retiming flop in the layout"
    incr faults
    continue
  }
  lassign [retiming_figures [dict get $retiming $group]] found_edge found_tap found_enabled
  if {[list $found_enabled $found_tap $found_edge] ne [list $enabled $tap $edge]} {
    puts "FAIL group $group: the layout retimes scan_en on tap $found_tap, $found_edge edge, for $found_enabled flops"
    incr faults
  }
}
if {[dict size $groups] != [dict size $retiming]} {
  puts "FAIL groups: the layout has [dict size $retiming] retiming flops and the description [dict size $groups] groups"
  incr faults
}

puts "Chains: [llength $tails] in the layout, $flop_total scan flops, $latch_total lockup latches,\
  [dict size $groups] retimed scan enables, $faults differences from the description"
if {$faults} {
  exit 1
}

# =============================================================================
# clockroot_clock_report.tcl
# Insertion delay and skew of each clock tree, release 1.5
# =============================================================================

# One corner a session, so that no latency mixes corners. Register clock
# pins are sorted into the four group trees, the control tree and the ring
# input stage, which has a root buffer of its own on the group 0 mux, by
# walking back through the tree to the root that drives them. Arrivals are
# the middle of early and late, as the port budgets count them.

set platform $::env(PLATFORM_DIR)
set corner   $::env(CLOCK_CORNER)
set corner_tag [dict get {SS SS TT TT FF FF} $corner]

foreach threshold {L R SL} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${threshold}VT_${corner_tag}_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(CLOCK_DATABASE)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Tree of each register
# -----------------------------------------------------------------------------

# Every cell of a mux stands for the root of its tree.
source [file join [file dirname [file normalize [info script]]] clockroot_mux.tcl]

set tree_of_mux [dict create]
foreach {mux tree} {u_func_mux_0 group_0 u_func_mux_1 group_1 u_func_mux_2 group_2
                    u_func_mux_3 group_3 u_ctrl_mux control} {
  foreach inst [mux_cells $block $mux] {
    dict set tree_of_mux [$inst getName] $tree
  }
}

proc tree_of {inst tree_of_mux} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK A clk wclk rclk}} {
        set net [$iterm getNet]
        break
      }
    }
    if {$net eq "NULL"} {
      return ""
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[$driver getName] eq "ring_clock_root"} {
      return ring_input
    }
    if {[dict exists $tree_of_mux [$driver getName]]} {
      return [dict get $tree_of_mux [$driver getName]]
    }
    set inst $driver
  }
  return ""
}

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------

set arrivals [dict create]
foreach clock {core_clk ctrl_clk} {
  set head "($clock ^) r "
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    set tree [tree_of $inst $tree_of_mux]
    if {$tree eq ""} {
      continue
    }
    set kind [expr {[[$inst getMaster] isBlock] ? "macros" : "registers"}]
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict lappend arrivals "$tree $kind" [expr {($early + $late) / 2}]
    }
  }
}

puts [format "Clock trees at %s" $corner]
puts [format "%-10s %-10s %6s %9s %9s %9s %8s" tree sinks count "min ps" "mean ps" "max ps" "skew ps"]
set means [dict create]
set skews [dict create]
foreach key [lsort [dict keys $arrivals]] {
  set times [dict get $arrivals $key]
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $key $mean
  dict set skews $key [expr {$high - $low}]
  puts [format "%-10s %-10s %6d %9.1f %9.1f %9.1f %8.1f" {*}$key [llength $times] $low $mean $high [expr {$high - $low}]]
}
puts ""

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------

# The five register trees are evened out behind their muxes to within half
# a buffer at SS, and the tree builder holds skew to 30 ps before routing.
# The macros take their clock ahead of the registers of their group, which
# helps the hold time of their inputs. Their hold itself is judged by the
# sign-off timing. The ring input registers are clocked ahead of the mean of
# all core_clk registers on purpose, by no more than the port registers'
# window of the sign-off clocks check (62.5 ps) less 5 ps.
set balance_limit 15.0
set skew_limit    40.0
set lead_limit    0.0
set ring_limit    57.5
set failures 0

proc judge {item passed figure} {
  global failures corner
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s  %-14s %s at %s" [expr {$passed ? "PASS" : "FAIL"}] $item $figure $corner]
}

set trees {control group_0 group_1 group_2 group_3}
set register_means {}
foreach tree $trees {
  if {![dict exists $means "$tree registers"]} {
    judge "tree $tree" 0 "no registers found"
    continue
  }
  lappend register_means [dict get $means "$tree registers"]
  set skew [dict get $skews "$tree registers"]
  judge "skew $tree" [expr {$skew <= $skew_limit}] [format "%.1f ps, at most %.0f ps" $skew $skew_limit]
}
if {[llength $register_means] == [llength $trees]} {
  set spread [expr {[tcl::mathfunc::max {*}$register_means] - [tcl::mathfunc::min {*}$register_means]}]
  judge "insertion" [expr {$spread <= $balance_limit}] \
    [format "tree means %s ps, %.1f ps apart, at most %.0f ps" \
       [join [lmap mean $register_means {format %.1f $mean}] " "] $spread $balance_limit]
}
if {[dict exists $means "ring_input registers"]} {
  set core_times {}
  foreach tree {group_0 group_1 group_2 group_3 ring_input} {
    if {[dict exists $arrivals "$tree registers"]} {
      lappend core_times {*}[dict get $arrivals "$tree registers"]
    }
  }
  set core_mean [expr {[tcl::mathop::+ {*}$core_times] / [llength $core_times]}]
  set times [dict get $arrivals "ring_input registers"]
  set earliest [expr {$core_mean - [tcl::mathfunc::min {*}$times]}]
  set latest [expr {$core_mean - [tcl::mathfunc::max {*}$times]}]
  judge "ring input" [expr {$latest >= 0 && $earliest <= $ring_limit}] \
    [format "clocked %.1f to %.1f ps ahead of the core_clk mean, at most %.1f ps" $latest $earliest $ring_limit]
  set skew [dict get $skews "ring_input registers"]
  judge "skew ring_input" [expr {$skew <= $skew_limit}] [format "%.1f ps, at most %.0f ps" $skew $skew_limit]
} else {
  judge "ring input" 0 "no ring input registers found"
}
foreach tree {group_0 group_3} {
  if {[dict exists $means "$tree macros"] && [dict exists $means "$tree registers"]} {
    set lead [expr {[dict get $means "$tree registers"] - [dict get $means "$tree macros"]}]
    judge "macros $tree" [expr {$lead >= $lead_limit}] \
      [format "clocked %.1f ps ahead of the registers, at least %.0f ps" $lead $lead_limit]
  } else {
    judge "macros $tree" 0 "no macro clock found"
  }
}

report_clock_skew -digits 1

if {$failures > 0} {
  puts "CLOCK TREES FAIL: $failures items at $corner"
  exit 1
}
puts "CLOCK TREES PASS at $corner"

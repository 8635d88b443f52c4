# =============================================================================
# irq_paths.tcl
# Timing and slew of the nets that the metal revision rewired
# =============================================================================

# For each net whose pins the change moved, the worst setup and hold slack
# of the paths through it and the worst slew at its pins, at one mode and
# corner a session, as sign-off times them. A net that the database lacks,
# or a slack below its margin, fails.

set ::clock_tree_built 1

foreach file $::env(PATHS_LIBS) {
  read_liberty $file
}
read_db $::env(PATHS_DATABASE)
read_spef $::env(PATHS_SPEF)
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

set label "$::env(PATHS_MODE) $::env(PATHS_CORNER)"
# The kit's libraries time in picoseconds.
set setup_margin $::env(PATHS_SETUP_MARGIN_PS)
set hold_margin  $::env(PATHS_HOLD_MARGIN_PS)

set nets {}
set handle [open $::env(PATHS_CHANGE)]
set section ""
while {[gets $handle line] >= 0} {
  if {[regexp {^# (.*)$} $line -> title]} {
    set section $title
    continue
  }
  if {[string match "Nets whose pins change*" $section] && [regexp {^touched\s+(\S+)} $line -> name]} {
    lappend nets $name
  }
}
close $handle
set nets [lsort -unique $nets]
if {[llength $nets] == 0} {
  puts "FAIL paths $label: no net found in $::env(PATHS_CHANGE)"
  exit 1
}

proc worst {net kind} {
  set paths [find_timing_paths -through [get_nets $net] -path_delay $kind -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set failures 0
set worst_setup ""
set worst_hold ""
foreach name $nets {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    puts "FAIL paths $label: net $name is not in the database"
    incr failures
    continue
  }
  set setup [worst $name max]
  set hold [worst $name min]
  set slew 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    foreach edge {rise fall} {
      set value [get_property $pin slew_max_$edge]
      if {$value ne "" && $value > $slew} {
        set slew $value
      }
    }
  }
  puts [format "  %-32s setup %9s  hold %9s  slew %6.1f ps" $name \
          [expr {$setup eq "" ? "untimed" : [format "%.1f ps" $setup]}] \
          [expr {$hold eq "" ? "untimed" : [format "%.1f ps" $hold]}] $slew]
  if {$setup ne "" && ($worst_setup eq "" || $setup < $worst_setup)} {
    set worst_setup $setup
  }
  if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} {
    set worst_hold $hold
  }
  if {($setup ne "" && $setup < $setup_margin) || ($hold ne "" && $hold < $hold_margin)} {
    incr failures
  }
}
set text [format "%d nets, worst setup %s, worst hold %s" [llength $nets] \
  [expr {$worst_setup eq "" ? "untimed" : [format "%+.1f ps" $worst_setup]}] \
  [expr {$worst_hold eq "" ? "untimed" : [format "%+.1f ps" $worst_hold]}]]
if {$failures > 0} {
  puts "FAIL paths $label: $text, $failures under the margins"
  exit 1
}
puts "PASS paths $label: $text"

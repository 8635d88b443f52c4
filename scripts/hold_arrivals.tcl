# =============================================================================
# hold_arrivals.tcl
# Clock arrivals at the paths that hold cells pad
# =============================================================================

# Reads the class list of hold_cells.py and, for the worst hold path through
# each listed cell, gives the clock arrival at its capture register or macro
# pin against that at its launching register, or against the port reference
# for a path from an input port. One mode and corner a session, as sign-off
# times them.

set ::clock_tree_built 1

foreach file $::env(ARRIVAL_LIBS) {
  read_liberty $file
}
read_db $::env(ARRIVAL_DATABASE)
read_spef $::env(ARRIVAL_SPEF)
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]

proc arrival {pin} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

set steps $::env(ARRIVAL_STEPS)
set references [dict create]
foreach clock [all_clocks] {
  dict set references [get_name $clock] [mean_clock_arrival [get_name $clock]]
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

set cells [dict create]
set input [open $::env(ARRIVAL_CLASSES)]
while {[gets $input line] >= 0} {
  lassign [split $line \t] name class step
  if {$step in $steps} {
    dict set cells $name $class
  }
}
close $input

set sums [dict create]
set missing 0
dict for {name class} $cells {
  set through [get_pins -quiet $name/A]
  if {$through eq ""} {
    incr missing
    continue
  }
  set ends [find_timing_paths -path_delay min -through $through]
  if {[llength $ends] == 0} {
    incr missing
    continue
  }
  set end [lindex $ends 0]
  set capture_pin [get_property $end endpoint_clock_pin]
  set start [get_property $end startpoint]
  if {$capture_pin eq ""} {
    incr missing
    continue
  }
  set capture [arrival $capture_pin]
  if {[get_property $start direction] eq "input" && [get_ports -quiet [get_full_name $start]] ne ""} {
    set launch [dict get $references [get_name [get_property $end startpoint_clock]]]
  } else {
    set launch [arrival [get_pins [get_full_name [$start instance]]/CLK]]
  }
  if {$capture eq "" || $launch eq ""} {
    incr missing
    continue
  }
  set skew [expr {$capture - $launch}]
  if {![dict exists $sums $class]} {
    dict set sums $class [list 0 0.0 -1e9 1e9]
  }
  lassign [dict get $sums $class] count total most least
  dict set sums $class [list [incr count] [expr {$total + $skew}] [expr {max($most, $skew)}] [expr {min($least, $skew)}]]
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

set label "$::env(ARRIVAL_MODE) $::env(ARRIVAL_CORNER)"
dict for {class values} $sums {
  lassign $values count total most least
  puts [format "ARRIVAL %-8s %-34s %5d cells  capture minus launch: mean %6.1f ps, from %6.1f to %6.1f ps" \
    $label $class $count [expr {$total / $count}] $least $most]
}
puts "ARRIVAL $label: [dict size $cells] cells listed, $missing without a path"
if {$missing > 0} {
  puts "ARRIVAL FAIL: $missing cells without a timed path"
  exit 1
}

# =============================================================================
# root_mux_delays.tcl
# Early and late clock delay through each root mux
# =============================================================================

# One mode and corner a session, as sign-off times them. The delay of a mux
# runs from the clock input pin that its path enters by to the pin that
# drives clk_out, and is read from the clock arrivals alone. report_arrival
# merges them with the timed select's data arrivals on the same clock edge,
# so the arrivals are taken per tag instead.

source [file join [file dirname [file normalize [info script]]] .. flow clockroot_mux.tcl]

set corner $::env(ROOT_DELAY_CORNER)
set sdc    $::env(ROOT_DELAY_SDC)
set mode   [regsub {^mxu_} [file rootname [file tail $sdc]] {}]
set label  "$mode $corner"

# The constraints derate every cell and net by these factors in each mode.
set early_derate 0.95
set late_derate  1.05

# The tolerance covers rounding and an early and a late slew at a mux input
# that differ by a few picoseconds, which moves a NAND2 stage by a few tenths
# of a picosecond.
set tolerance 0.5

# -----------------------------------------------------------------------------
# Layout and constraints
# -----------------------------------------------------------------------------

set library_files [dict create SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES]
set spef [expr {[info exists ::env(ROOT_DELAY_SPEF)] ? $::env(ROOT_DELAY_SPEF) : ""}]

if {[catch {
  if {![dict exists $library_files $corner]} {
    error "corner $corner is none of [dict keys $library_files]"
  }
  foreach file [concat $::env([dict get $library_files $corner]) $::env(ADDITIONAL_LIBS)] {
    read_liberty $file
  }
  read_db $::env(CHECK_DB)

  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  if {$spef ne ""} {
    read_spef $spef
  } else {
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement
  }
} message]} {
  puts "FAIL root mux delays $label: $message"
  exit 1
}

set parasitics [expr {$spef ne "" ? "from [file tail $spef]" : "estimated from placement"}]
puts "Root mux delays of [file tail $::env(CHECK_DB)] in $label, parasitics $parasitics"

# -----------------------------------------------------------------------------
# Clock arrivals
# -----------------------------------------------------------------------------

# Arrivals in ps by clock, clock edge, pin edge and min or max.
proc clock_arrivals {pin} {
  set found [dict create]
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      foreach limit {min max} {
        set iterator [$vertex path_iterator $edge $limit]
        while {[$iterator has_next]} {
          set path [$iterator next]
          set tag [$path tag]
          if {[string first "(clock " $tag] < 0} {
            continue
          }
          if {![regexp {^\d+ \S+ ([\^v])(min|max) (\S+) ([\^v]) \(clock (\S+)\)} $tag -> pin_edge path_limit clock clock_edge kind]} {
            $iterator finish
            error "unparsed arrival tag '$tag' at [get_full_name $pin]"
          }
          if {$kind ne "prop"} {
            $iterator finish
            error "clock $clock is not propagated at [get_full_name $pin]"
          }
          set key [list $clock $clock_edge [expr {$pin_edge eq "^" ? "rise" : "fall"}] $path_limit]
          set time [expr {[$path arrival] * 1e12}]
          if {[dict exists $found $key]} {
            set kept [dict get $found $key]
            if {($path_limit eq "min" && $time >= $kept) || ($path_limit eq "max" && $time <= $kept)} {
              continue
            }
          }
          dict set found $key $time
        }
        $iterator finish
      }
    }
  }
  return $found
}

# Arrival at an input pin for the clock edge that a path at the output
# carries, on the same pin edge where the input sees both.
proc input_arrival {arrivals clock clock_edge edge limit} {
  foreach pin_edge [list $edge [expr {$edge eq "rise" ? "fall" : "rise"}]] {
    if {[dict exists $arrivals [list $clock $clock_edge $pin_edge $limit]]} {
      return [dict get $arrivals [list $clock $clock_edge $pin_edge $limit]]
    }
  }
  return ""
}

# -----------------------------------------------------------------------------
# Delays through each mux
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set rows {}
set failures 0
set verdicts {}

foreach mux $clock_root_muxes {
  if {[catch {
    set cells  [mux_cells $block $mux]
    set output [mux_output_iterm $block $mux]
    set select [mux_select_net $block $mux]
  } message]} {
    lappend verdicts [format "FAIL %-13s %s: %s" $mux $label $message]
    incr failures
    continue
  }
  set prefix "[mux_path $mux]."
  set inside [lmap cell $cells {$cell getName}]
  set output_name "[[$output getInst] getName]/[[$output getMTerm] getName]"

  # A clock input reads a net that no cell of the mux drives, other than
  # the select.
  set inputs [dict create]
  if {[catch {
    foreach cell $cells {
      foreach iterm [mux_signal_iterms $cell input] {
        set net [$iterm getNet]
        if {$net eq $select} {
          continue
        }
        set outside 1
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [[$other getInst] getName] in $inside} {
            set outside 0
          }
        }
        if {$outside} {
          set name "[$cell getName]/[[$iterm getMTerm] getName]"
          dict set inputs $name [clock_arrivals [get_pins $name]]
        }
      }
    }
    if {[dict size $inputs] == 0} {
      error "no clock input pin found"
    }
    set outputs [clock_arrivals [get_pins $output_name]]
  } message]} {
    lappend verdicts [format "FAIL %-13s %s: %s" $mux $label $message]
    incr failures
    continue
  }

  # Every clock edge at clk_out, early and late, against the clock input it
  # came through. That input is taken as the one with the latest arrival of
  # the same clock edge no later than clk_out, because the timer's record of
  # a path can name an input whose clock is stopped there. Two inputs with
  # one clock are either on one net or a delay line stage apart, which is
  # far more than a mux delay.
  set problems {}
  set worst ""
  set edges [lsort -unique [lmap key [dict keys $outputs] {lrange $key 0 2}]]
  if {[llength $edges] == 0} {
    lappend problems "no clock arrives at [string map [list $prefix {}] $output_name]"
  }
  foreach edge_key $edges {
    lassign $edge_key clock clock_edge edge
    set delays {}
    set entered {}
    foreach limit {min max} {
      if {![dict exists $outputs [list {*}$edge_key $limit]]} {
        lappend problems "$clock $edge has no $limit arrival at clk_out"
        continue
      }
      set arrival [dict get $outputs [list {*}$edge_key $limit]]
      set entry ""
      set start ""
      dict for {input arrivals} $inputs {
        set time [input_arrival $arrivals $clock $clock_edge $edge $limit]
        if {$time ne "" && $time <= $arrival && ($start eq "" || $time > $start)} {
          set entry $input
          set start $time
        }
      }
      if {$entry eq ""} {
        lappend problems "$clock $edge has no $limit arrival at a clock input ahead of clk_out"
        continue
      }
      lappend delays [expr {$arrival - $start}]
      lappend entered [string map [list $prefix {}] $entry]
    }
    if {[llength $delays] != 2} {
      continue
    }
    lassign $delays early late
    set spread  [expr {$late - $early}]
    set allowed [expr {$early * $late_derate / $early_derate + $tolerance - $early}]
    set entry_text [join [lsort -unique $entered] ","]
    lappend rows [list $mux $clock $edge $early $late $spread $allowed $entry_text]
    if {$spread > $allowed} {
      lappend problems [format "%s %s spread %.2f ps, allowed %.2f ps" $clock $edge $spread $allowed]
    }
    if {$worst eq "" || $spread - $allowed > [lindex $worst 0]} {
      set worst [list [expr {$spread - $allowed}] $spread $allowed]
    }
  }

  if {[llength $problems] > 0} {
    lappend verdicts [format "FAIL %-13s %s: %s" $mux $label [join $problems {; }]]
    incr failures
  } else {
    lappend verdicts [format "PASS %-13s %s: worst spread %.2f ps, allowed %.2f ps" $mux $label {*}[lrange $worst 1 2]]
  }
}

# -----------------------------------------------------------------------------
# Table and verdict
# -----------------------------------------------------------------------------

puts ""
puts [format "%-13s %-9s %-5s %9s %9s %9s %10s  %s" mux clock edge "early ps" "late ps" "spread ps" "allowed ps" "clock input"]
foreach row $rows {
  puts [format "%-13s %-9s %-5s %9.2f %9.2f %9.2f %10.2f  %s" {*}$row]
}
puts ""
foreach verdict $verdicts {
  puts $verdict
}

if {$failures > 0} {
  puts "FAIL root mux delays $label: $failures of [llength $clock_root_muxes] muxes failed"
  exit 1
}
puts "PASS root mux delays $label: [llength $clock_root_muxes] muxes apart by the derates only, tolerance $tolerance ps"

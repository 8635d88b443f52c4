# =============================================================================
# clockroot_measure_delay_line.tcl
# Test clock tap delays at three corners, release 1.5
# =============================================================================

# -----------------------------------------------------------------------------
# Libraries and design
# -----------------------------------------------------------------------------

set corners {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}

define_corners {*}[dict keys $corners]
dict for {corner files} $corners {
  foreach lib [concat $::env($files) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $lib
  }
}

set design $::env(CHECK_DB)
if {![file readable $design]} {
  error "cannot read $design"
}
if {[file extension $design] eq ".def"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}

# -----------------------------------------------------------------------------
# Clock and parasitics
# -----------------------------------------------------------------------------

create_clock -name test_clk -period 4000 [get_ports test_clk]
set_propagated_clock [all_clocks]

source $::env(SET_RC_TCL)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# -----------------------------------------------------------------------------
# Tap arrivals
# -----------------------------------------------------------------------------

# Tap n is taken where group n's test clock mux receives it, on the clk1
# input of the cell that reads both clk1 and the select. The late arrival of
# the rising test_clk edge there is read from the arrival report.
source [file join [file dirname [file normalize [info script]]] .. flow clockroot_mux.tcl]

set block [ord::get_db_block]

# Inputs from outside the mux on a cell that reads the select, less the
# select itself. Where that leaves both clocks (an AND-OR cell), clk1 is the
# pin that shares a product term of the cell's function with the select.
proc clk1_iterm {mux} {
  global block
  set select [mux_select_net $block $mux]
  set inside {}
  foreach inst [mux_cells $block $mux] {
    foreach iterm [mux_signal_iterms $inst output] {
      lappend inside [$iterm getNet]
    }
  }
  foreach select_iterm [mux_select_iterms $block $mux] {
    set cell [$select_iterm getInst]
    set clocks {}
    foreach iterm [mux_signal_iterms $cell input] {
      if {[$iterm getNet] ne $select && [$iterm getNet] ni $inside} {
        lappend clocks $iterm
      }
    }

    if {[llength $clocks] > 1} {
      set output   [[[lindex [mux_signal_iterms $cell output] 0] getMTerm] getName]
      set port     [[sta::find_liberty_cell [[$cell getMaster] getName]] find_liberty_port $output]
      set function [string map {( {} ) {} " " {}} [$port function]]
      set partners {}
      foreach term [split $function +] {
        if {[[$select_iterm getMTerm] getName] in [split $term *]} {
          lappend partners {*}[split $term *]
        }
      }
      set paired {}
      foreach iterm $clocks {
        if {[[$iterm getMTerm] getName] in $partners} {
          lappend paired $iterm
        }
      }
      set clocks $paired
    }

    if {[llength $clocks] == 1} {
      return [lindex $clocks 0]
    }
  }
  error "no clk1 input found in $mux"
}

proc tap_arrival {corner stage} {
  set iterm [clk1_iterm u_test_mux_$stage]
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    error "no test clock mux input for tap $stage"
  }
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 2 $pin
  set report [sta::redirect_string_end]
  if {![regexp {\(test_clk \^\) r ([0-9.]+):([0-9.]+)} $report -> early late]} {
    error "unparsed arrival report at tap $stage, $corner:\n$report"
  }
  return $late
}

set table [dict create]
dict for {corner files} $corners {
  for {set stage 1} {$stage <= 3} {incr stage} {
    dict set table $corner $stage [tap_arrival $corner $stage]
  }
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

puts "Test clock taps, late rising arrival relative to test_clk (ps), parasitics $parasitics"
puts [format "%-6s  %8s  %8s  %8s" Corner "Tap 1" "Tap 2" "Tap 3"]
set lines {}
dict for {corner taps} $table {
  set line [format "%-6s  %8.1f  %8.1f  %8.1f" $corner {*}[dict values $taps]]
  puts $line
  lappend lines $line
}

if {[info exists ::env(DELAY_TABLE)] && $::env(DELAY_TABLE) ne ""} {
  set handle [open $::env(DELAY_TABLE) w]
  puts $handle "# corner tap1 tap2 tap3 (ps) of [file tail $design]"
  puts $handle [join $lines "\n"]
  close $handle
}

# -----------------------------------------------------------------------------
# Typical corner against the plan
# -----------------------------------------------------------------------------

set failures 0
for {set stage 1} {$stage <= 3} {incr stage} {
  set target [expr {200.0 * $stage}]
  set delay  [dict get $table TT $stage]
  set error_pct [expr {100.0 * ($delay - $target) / $target}]
  set passed [expr {abs($error_pct) <= 15.0}]
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s  tap %d at TT  %.1f ps against %.0f ps, %+.1f%%, allowed 15%%" \
          [expr {$passed ? "PASS" : "FAIL"}] $stage $delay $target $error_pct]
}
exit [expr {$failures > 0}]

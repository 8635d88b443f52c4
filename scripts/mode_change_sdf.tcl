# =============================================================================
# mode_change_sdf.tcl
# Routed delays and clock root probes at one corner
# =============================================================================

source [file join [file dirname [info script]] .. flow clockroot_mux.tcl]

# -----------------------------------------------------------------------------
# Libraries and design
# -----------------------------------------------------------------------------

set corner $::env(SDF_CORNER)
set corner_libs [dict create SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES]
if {![dict exists $corner_libs $corner]} {
  error "unknown corner $corner"
}
foreach lib [concat $::env([dict get $corner_libs $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

foreach file [list $::env(CHECK_DB) $::env(CHECK_SPEF)] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)

# Outputs left open (spare cells, unread port buffers) have no parasitics,
# and every other driver must have them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set block [ord::get_db_block]
set missing {}
set listed 0
foreach line [split $report \n] {
  if {![regexp {^\s+(\S+)/([^/\s]+)$} $line -> name pin]} {
    continue
  }
  incr listed
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "unannotated driver $name/$pin is not in the database"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
    lappend missing "$name/$pin"
  }
}
if {![regexp {Found (\d+) unannotated drivers} $report -> count] || $count != $listed} {
  error "unparsed parasitics report:\n$report"
}
if {[llength $missing] > 0} {
  error "[llength $missing] driven nets without parasitics, such as [lindex $missing 0]"
}
puts "Drivers without parasitics: $listed, every one with an open output"

# The ports are driven as in the constraints of every mode.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# -----------------------------------------------------------------------------
# Delays
# -----------------------------------------------------------------------------

# No constraints are read, so case analysis disables no arc and the select
# arcs of the root muxes are written too. Arcs from tied inputs of the spare
# cells are worked out as well, since the timer leaves them out.
write_sdf -divider / -digits 2 -compute_unused_arcs $::env(SDF_FILE)

# -----------------------------------------------------------------------------
# Probes
# -----------------------------------------------------------------------------

# The net that a delay stage drives out of its own cells, or the test_clk
# port net for tap 0.
proc tap_net {block stage} {
  if {$stage == 0} {
    set port [$block findBTerm test_clk]
    if {$port eq "NULL"} {
      error "no test_clk port"
    }
    return [$port getNet]
  }
  set prefix "u_clocks.u_delay_$stage."
  set outputs {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0} {
      continue
    }
    foreach iterm [mux_signal_iterms $inst output] {
      set net [$iterm getNet]
      foreach reader [$net getITerms] {
        if {[$reader isInputSignal] && [string first $prefix [[$reader getInst] getName]] != 0} {
          lappend outputs $net
          break
        }
      }
    }
  }
  if {[llength [lsort -unique $outputs]] != 1} {
    error "delay stage $stage drives [llength [lsort -unique $outputs]] nets out, not 1"
  }
  return [lindex $outputs 0]
}

# A buffer or inverter put between a tap and its mux by repair is walked
# through back to the tap.
proc reaches_net {net target} {
  for {set step 0} {$step < 8} {incr step} {
    if {$net eq $target} {
      return 1
    }
    set driver [$net getFirstDriverTerm]
    if {$driver eq "NULL" || [$driver getTypeName] ne "dbITerm"} {
      return 0
    }
    set inputs [mux_signal_iterms [$driver getInst] input]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# Tap g is taken at the clk1 input of u_test_mux_g. Group 0 has tap 0 on
# both inputs, so both pins are probed.
set probes [open $::env(PROBE_FILE) w]
for {set group 0} {$group < 4} {incr group} {
  set tap [tap_net $block $group]
  set select [mux_select_net $block u_test_mux_$group]
  set pins 0
  foreach cell [mux_cells $block u_test_mux_$group] {
    foreach iterm [mux_signal_iterms $cell input] {
      set net [$iterm getNet]
      if {$net ne $select && [reaches_net $net $tap]} {
        puts $probes "tap $group [$cell getName] [[$iterm getMTerm] getName]"
        incr pins
      }
    }
  }
  if {$pins == 0} {
    error "tap $group reaches no input of u_test_mux_$group"
  }
}

foreach {mux group} {u_func_mux_0 0 u_func_mux_1 1 u_func_mux_2 2 u_func_mux_3 3 u_ctrl_mux 3} {
  set driver [mux_output_iterm $block $mux]
  puts $probes "clock $group $mux [[$driver getInst] getName] [[$driver getMTerm] getName]"
}

close $probes
puts "Delays at $corner written to $::env(SDF_FILE)"

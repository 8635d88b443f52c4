# =============================================================================
# check_placed.tcl
# Constraints, macros and supplies of a placed database
# =============================================================================

# Inputs come from the environment: CHECK_DB (the database), CHECK_SDC (the
# constraints), CHECK_LIBS (Liberty files, slow corner) and CHECK_LEFS
# (technology first). Every failure is counted, and the script exits 1 when
# any item fails or an input is missing.

set failures 0

proc report_item {name passed figure} {
  global failures
  if {$passed} {
    puts [format "PASS  %-28s %s" $name $figure]
  } else {
    puts [format "FAIL  %-28s %s" $name $figure]
    incr failures
  }
}

foreach variable {CHECK_DB CHECK_SDC CHECK_LIBS CHECK_LEFS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL  input                        $variable is not set"
    exit 1
  }
}

foreach file [concat $::env(CHECK_DB) $::env(CHECK_SDC) $::env(CHECK_LIBS) $::env(CHECK_LEFS)] {
  if {![file readable $file]} {
    puts "FAIL  input                        $file cannot be read"
    exit 1
  }
}

# -----------------------------------------------------------------------------
# Design and constraints
# -----------------------------------------------------------------------------

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Warnings of the constraint reader name objects that match nothing.
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages

set unmatched 0
foreach line [split $sdc_messages "\n"] {
  if {[regexp -nocase {not found|no match|matches nothing} $line]} {
    incr unmatched
  }
}
report_item "constraints matching" [expr {$unmatched == 0}] "$unmatched object names match nothing"

# -----------------------------------------------------------------------------
# Unconstrained endpoints
# -----------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_messages [sta::redirect_string_end]
puts -nonewline $setup_messages

# The timer lists an endpoint bounded only by set_max_delay (the reset
# synchronizers' first stages) as unconstrained, so each listed pin is
# looked up again and passes when a path with a finite slack ends there.
set unconstrained 0
set bounded 0
foreach line [split $setup_messages "\n"] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [regexp {unconstrained endpoint} $line]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  set slack "INF"
  if {$pin ne ""} {
    set paths [find_timing_paths -to $pin -path_delay max]
    if {[llength $paths] > 0} {
      set slack [[lindex $paths 0] slack]
    }
  }
  if {[string is double -strict $slack] && abs($slack) < 1e20} {
    incr bounded
  } else {
    puts "      unconstrained $pin_name"
    incr unconstrained
  }
}
report_item "constrained endpoints" [expr {$unconstrained == 0}] \
  "$unconstrained unconstrained, $bounded bounded by a maximum delay alone"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set legal_orients {R0 MY MX R180}
set macro_boxes {}
set macro_faults 0
set macro_count 0

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  set name [$inst getName]
  set box [$inst getBBox]

  if {[lsearch -exact $legal_orients [$inst getOrient]] < 0} {
    puts "      macro $name has orientation [$inst getOrient]"
    incr macro_faults
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "      macro $name is [$inst getPlacementStatus], not fixed"
    incr macro_faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "      macro $name lies outside the core"
    incr macro_faults
  }
  foreach other $macro_boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      puts "      macro $name overlaps $other_name"
      incr macro_faults
    }
  }
  lappend macro_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
report_item "macros legal" [expr {$macro_faults == 0 && $macro_count == 10}] \
  "$macro_count macros, $macro_faults faults"

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_supplies < 5} {
        puts "      [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_supplies
    }
  }
}
report_item "supply pins connected" [expr {$open_supplies == 0}] "$open_supplies open supply pins"

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wired [expr {$net ne "NULL" && [llength [$net getSWires]] > 0}]
  report_item "supply net $net_name" $wired [expr {$wired ? "has special wiring" : "missing or unwired"}]
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

puts "check_placed: $failures failures"
exit [expr {$failures > 0}]

# =============================================================================
# handoff_read_spares.tcl
# Read-back of the spare cell list against the database
# =============================================================================

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set failed 0
proc verdict {ok item text} {
  upvar failed failed
  puts [format "%-5s %-10s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
  if {!$ok} {
    incr failed
  }
}

set handle [open $::env(SPARE_LIST)]
set listed 0
set faults [dict create master {} place {} missing {} format {}]
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  if {[string match "#*" $line] || [string match "instance,*" $line]} {
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != 8} {
    dict lappend faults format "line $line_number"
    continue
  }
  lassign $fields name master x y orientation island clock state
  incr listed
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    dict lappend faults missing $name
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    dict lappend faults master "$name listed $master, database [[$inst getMaster] getName]"
  }
  lassign [$inst getLocation] ix iy
  if {abs($ix - round($x * $dbu)) > 1 || abs($iy - round($y * $dbu)) > 1 || [$inst getOrient] ne $orientation} {
    dict lappend faults place $name
  }
}
close $handle

set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spares
  }
}

verdict [expr {[llength [dict get $faults format]] == 0 && $listed > 0}] format "$listed cells listed, unparsed: [join [dict get $faults format] {, }]"
verdict [expr {[llength [dict get $faults missing]] == 0}] instances "[llength [dict get $faults missing]] listed cells missing from the database [lrange [dict get $faults missing] 0 4]"
verdict [expr {[llength [dict get $faults master]] == 0}] master "[llength [dict get $faults master]] masters differ [lrange [dict get $faults master] 0 2]"
verdict [expr {[llength [dict get $faults place]] == 0}] place "[llength [dict get $faults place]] places or orientations differ [lrange [dict get $faults place] 0 4]"
verdict [expr {$listed >= $spares}] count "$listed listed, $spares island cells in the database"
if {$failed} {
  puts "Spare cell list read-back: $failed failed"
  exit 1
}
puts "Spare cell list read-back: all passed"

# =============================================================================
# mode_change_retime_rising.tcl
# Group 3 scan enable retimed on the rising tap edge
# =============================================================================

# The database may keep the brackets of the name escaped.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clocks\.scan_en_retimed\\?\[3\\?\]} [$inst getName]]} {
    lappend flops $inst
  }
}
if {[llength $flops] != 1} {
  error "[llength $flops] retiming flops of group 3, not 1"
}

set flop [lindex $flops 0]
set name [[$flop getMaster] getName]
if {![regsub {^DFFLQN} $name DFFHQN rising]} {
  error "retiming flop of group 3 is a $name, not a falling edge flop"
}
set master [[ord::get_db] findMaster $rising]
if {$master eq "NULL"} {
  error "no master $rising"
}
$flop setDoNotTouch 0
$flop swapMaster $master
puts "Retiming flop of group 3: $name replaced by $rising"

# =============================================================================
# spares_contents.tcl
# One NAND gate taken out of an island
# =============================================================================

set block [ord::get_db_block]
set names [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match spare_*_nand1 [$inst getName]]} {
    continue
  }
  $inst getName
}]]
if {[llength $names] == 0} {
  error "spares_contents: no spare NAND gate"
}
set inst [$block findInst [lindex $names 0]]
foreach iterm [$inst getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
}
$inst setDoNotTouch 0
odb::dbInst_destroy $inst
puts "spares_contents: [lindex $names 0] removed"

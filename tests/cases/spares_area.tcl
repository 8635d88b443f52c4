# =============================================================================
# spares_area.tcl
# Every grid island removed
# =============================================================================

# The tie nets are held as well, so they are freed before their cells go.
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "spares_area: $removed grid island cells removed"

# =============================================================================
# spares_coverage_column.tcl
# Middle west ring island moved out of its column
# =============================================================================

# The island moves 16 um east, past the 14 um wide column, as if placed by
# the grid query that bars islands from the ring columns.
set block [ord::get_db_block]
set shift [expr {16 * [$block getDbUnitsPerMicron]}]
set moved 0
foreach inst [$block getInsts] {
  if {[string match spare_w1_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus $status
    incr moved
  }
}
if {$moved == 0} {
  error "spares_coverage_column: no island spare_w1"
}
puts "spares_coverage_column: $moved cells of spare_w1 moved"

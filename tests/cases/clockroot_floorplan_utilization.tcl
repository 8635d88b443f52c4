# =============================================================================
# clockroot_floorplan_utilization.tcl
# Core grown by two rows, below 52%
# =============================================================================

# Release 1.5 starts at 52.18%, so one row more (51.99%) is too close to the
# bound; two rows take it to 51.84%.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set rows  [expr {2 * round(0.270 * [$block getDbUnitsPerMicron])}]

$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $rows}]]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + $rows}]]

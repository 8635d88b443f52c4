# =============================================================================
# floorplan_utilization.tcl
# Core grown by one row, below 52%
# =============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set row   [expr {round(0.270 * [$block getDbUnitsPerMicron])}]

$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $row}]]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + $row}]]

# =============================================================================
# floorplan_aspect.tcl
# Core cut to two thirds of its width
# =============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set right [expr {[$core xMin] + 2 * [$core dx] / 3}]

$block setCoreArea [odb::Rect [$core xMin] [$core yMin] $right [$core yMax]]

# =============================================================================
# spares_place.tcl
# Spare islands and scan chains after global placement, release 1.4
# =============================================================================

# The hook is sourced inside a procedure, and the island script keeps its
# settings in global variables.
namespace eval :: {
  source $::env(MXU_FLOW_DIR)/spare_islands.tcl
}
source $::env(MXU_FLOW_DIR)/scan_stitch.tcl

# =============================================================================
# clockroot_place.tcl
# Spare islands and scan chains after global placement, release 1.5
# =============================================================================

# The hook is sourced inside a procedure, and the island script keeps its
# settings in global variables.
namespace eval :: {
  source $::env(MXU_FLOW_DIR)/clockroot_spare_islands.tcl
}
source $::env(MXU_FLOW_DIR)/clockroot_scan_stitch.tcl

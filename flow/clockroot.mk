# =============================================================================
# clockroot.mk
# Layout flow settings of release 1.5
# =============================================================================

# The settings of release 1.4, whose outline, pins, macros, power grid,
# spare islands, spare flops, chains and clock schedule release 1.5 keeps.
# Every hook that looks up a root mux is a copy that finds the mux by the
# nets of its module.
include $(dir $(lastword $(MAKEFILE_LIST)))spares.mk

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL     = $(MXU_ROOT)/flow/clockroot_floorplan.tcl
export POST_FLOORPLAN_TCL    = $(MXU_ROOT)/flow/clockroot_scan_insert.tcl
export POST_TAPCELL_TCL      = $(MXU_ROOT)/flow/clockroot_clock_root.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL = $(MXU_ROOT)/flow/clockroot_place.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

export POST_CTS_TCL          = $(MXU_ROOT)/flow/clockroot_cts.tcl

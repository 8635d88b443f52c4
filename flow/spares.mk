# =============================================================================
# spares.mk
# Layout flow settings of release 1.4
# =============================================================================

# The settings of release 1.2, whose netlist, pins, floorplan, clock
# schedule and port hold sizing release 1.4 keeps, with the spare cells.
include $(dir $(lastword $(MAKEFILE_LIST)))recovery.mk

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The spare islands go in after global placement, ahead of the chains, so
# that the spare flops are stitched like any other scan flop.
export POST_GLOBAL_PLACE_TCL = $(MXU_ROOT)/flow/spares_place.tcl
export PRE_DETAIL_PLACE_TCL  = $(MXU_ROOT)/flow/spares_detail_place.tcl
export MXU_FLOW_DIR          = $(MXU_ROOT)/flow

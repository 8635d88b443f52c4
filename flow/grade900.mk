# =============================================================================
# grade900.mk
# Layout flow settings of the 900 MHz grade, release 1.3
# =============================================================================

# The settings of release 1.2, whose pins, floorplan and clock schedule the
# grade keeps, with the changes below.
include $(dir $(lastword $(MAKEFILE_LIST)))recovery.mk

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The release 1.2 schedule with the ring lead derived from the period.
export POST_CTS_TCL        = $(MXU_ROOT)/flow/grade_cts.tcl

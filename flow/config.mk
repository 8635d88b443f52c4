# =============================================================================
# config.mk
# Layout flow settings of the mxu block
# =============================================================================

MXU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# -----------------------------------------------------------------------------
# Design and inputs
# -----------------------------------------------------------------------------

export DESIGN_NAME         = mxu
export DESIGN_NICKNAME     = mxu
export PLATFORM            = asap7

export SYNTH_NETLIST_FILES ?= $(MXU_ROOT)/build/synth/mxu.v
export SDC_FILE            ?= $(MXU_ROOT)/constraints/mxu_func.sdc

export NUM_CORES           = 8

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------

# The first threshold named gives the flops, taps and clock buffers.
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC
export CORNERS             = slow fast

MACRO_NAMES                = fakeram_256x64 fakeram7_256x32 fakeregfile_64x64
MACRO_LEFS                 = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS                 = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS     = $(MACRO_LEFS)
export ADDITIONAL_LIBS     = $(MACRO_LIBS)
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# DFFHQx4 has no scan twin, so every register must land on a DFFHQN cell.
# The platform assigns this list unconditionally, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

# The register files ship without a layout view.
export GDS_ALLOW_EMPTY     = fake.*

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL   = $(MXU_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(MXU_ROOT)/flow/scan_insert.tcl
export IO_CONSTRAINTS      = $(MXU_ROOT)/flow/pins.tcl
export PDN_TCL             = $(MXU_ROOT)/flow/pdn.tcl
export POST_TAPCELL_TCL    = $(MXU_ROOT)/flow/clock_root.tcl

export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL = $(MXU_ROOT)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(MXU_ROOT)/flow/detail_place.tcl

export PLACE_DENSITY       = 0.70

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The constraints are sourced again behind the tree, when the flow has
# dropped SDC_FILE, so they are passed under a name of their own.
export MXU_SDC             = $(SDC_FILE)

export PRE_CTS_TCL         = $(MXU_ROOT)/flow/cts.tcl
export POST_CTS_TCL        = $(MXU_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

export CTS_ARGS            = -buf_list BUFx12f_ASAP7_75t_L \
                             -root_buf BUFx24_ASAP7_75t_L \
                             -max_skew 30 \
                             -max_sink_slew 50 \
                             -sink_clustering_enable \
                             -repair_clock_nets

# Macro inputs need about 50 ps of hold at every corner, and the routed
# parasitics move hold by a few picoseconds, hence the margin. What the
# routed wires still leave is repaired by the ECO after routing.
export HOLD_SLACK_MARGIN   = 5
export SETUP_SLACK_MARGIN  = 10

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

export PRE_GLOBAL_ROUTE_TCL = $(MXU_ROOT)/flow/global_route.tcl

# -----------------------------------------------------------------------------
# Final report
# -----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(MXU_ROOT)/flow/final.tcl

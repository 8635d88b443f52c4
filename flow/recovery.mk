# =============================================================================
# recovery.mk
# Layout flow settings of release 1.2
# =============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The pins stand where the release 1.0 flow placed them.
export PRE_IO_PLACEMENT_TCL = $(MXU_ROOT)/flow/recovery_pins.tcl
export MXU_PINS            = $(MXU_ROOT)/build/flow/results/asap7/mxu/base/3_2_place_iop.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

export POST_CTS_TCL        = $(MXU_ROOT)/flow/recovery_cts.tcl

# Hold is repaired where the timer's own reading misses, with a margin
# just below 0. Its repair steps give no credit for the clock path that
# launch and capture share, which is worth 5 to 10 ps at FF, and at a
# margin of 0 or more they also pad every end that meets hold narrowly.
# At global route a margin of 5 ps took 427 cells for three ends that
# missed it by under 1 ps, and a margin of 0 took 507 for none. What the
# routed wires leave is repaired after routing, one mode and corner a
# session.
export HOLD_SLACK_MARGIN   = -0.01

# The tree builder may size its buffers from the list. With BUFx12f alone,
# leaf buffers of a few registers took the largest buffer, and the leaf
# buffers' own power was 0.96 mW of the 3.3 mW of the clock network.
export CTS_ARGS            = -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                             -root_buf BUFx24_ASAP7_75t_L \
                             -max_skew 30 \
                             -max_sink_slew 50 \
                             -sink_clustering_enable \
                             -repair_clock_nets

# =============================================================================
# mxu-spares.files.toml
# Sources, layout and frozen start of release 1.4
# =============================================================================

# The release 1.1 sources and netlist in the layout with spare cells.
design = "build/eco/drain_stall/design.json"

[vars]
flow_results = "build/spares/flow/results/asap7/mxu/spares"
start_results = "build/flow/results/asap7/mxu/drain_stall"

[files]
synth = "build/eco/drain_stall/synth/mxu.v"
def   = "$flow_results/6_final.def"
gds   = "$flow_results/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen start
# -----------------------------------------------------------------------------

# Release 1.4 replaces release 1.1 in the chip without a change at its
# boundary, so the ports, pins, their order and the outline of the routed
# release 1.1 layout stay. Cells, trees and wires inside are laid anew, with
# the spare cells among them.
[frozen]
start  = "$start_results/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 must drop into the place of release 1.1, whose abstract the chip already uses"

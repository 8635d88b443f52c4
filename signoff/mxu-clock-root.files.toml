# =============================================================================
# mxu-clock-root.files.toml
# Sources, layout and frozen start of release 1.5
# =============================================================================

# The sources with the clock root patch on top of those of release 1.4.1,
# their netlist and the layout of release 1.5.
design = "build/eco/clockroot/design.json"

[vars]
flow_results = "build/clockroot/flow/results/asap7/mxu/clockroot"
start_results = "build/flow/results/asap7/mxu/drain_stall"

[files]
synth = "build/eco/clockroot/netlist/mxu.v"
def   = "$flow_results/6_final.def"
gds   = "$flow_results/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen start
# -----------------------------------------------------------------------------

# Release 1.5 replaces release 1.1 in the chip without a change at its
# boundary, so the ports, pins, their order and the outline of the routed
# release 1.1 layout stay. Cells, trees and wires inside are laid anew.
[frozen]
start  = "$start_results/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 must drop into the place of release 1.1, whose abstract the chip already uses"

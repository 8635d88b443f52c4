# =============================================================================
# mxu-reset-repair.files.toml
# Sources, layout and frozen start of release 1.5.1
# =============================================================================

# The sources with the repair patch on top of those of release 1.5, their
# netlist and the layout of the metal revision.
design = "build/eco/reset_repair/design.json"

[vars]
flow_results = "build/clockroot/flow/results/asap7/mxu/reset_repair"
start_results = "build/clockroot/flow/results/asap7/mxu/clockroot"

[files]
synth = "build/eco/reset_repair/netlist/mxu.v"
def   = "$flow_results/6_final.def"
gds   = "$flow_results/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen start
# -----------------------------------------------------------------------------

# The revision starts from the routed layout of release 1.5 and changes
# wires and vias only: every cell keeps its master, place and orientation,
# fill included, and the masks named in layers keep their wires and vias.
[frozen]
start  = "$start_results/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]
reason = "release 1.5.1 is a metal revision of release 1.5: its base layer masks and every mask that the change does not need are reused"

# =============================================================================
# mxu-irq-mask.files.toml
# Sources, layout and frozen start of release 1.4.1
# =============================================================================

# The sources with both patches, their netlist and the layout of the metal
# revision.
design = "build/eco/irq_mask/design.json"

[vars]
flow_results = "build/spares/flow/results/asap7/mxu/irq_mask"
start_results = "build/spares/flow/results/asap7/mxu/spares"

[files]
synth = "build/eco/irq_mask/synth/mxu.v"
def   = "$flow_results/6_final.def"
gds   = "$flow_results/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen start
# -----------------------------------------------------------------------------

# The revision starts from the routed layout of release 1.4 and changes
# wires and vias only: every cell keeps its master, place and orientation,
# fill included, and the masks named in layers keep their wires and vias.
[frozen]
start  = "$start_results/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8", "V9"]
reason = "release 1.4.1 is a metal revision of release 1.4: its base layer masks and every mask that the change does not need are reused"

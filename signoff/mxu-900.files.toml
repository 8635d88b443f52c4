# =============================================================================
# mxu-900.files.toml
# Sources, layout and frozen start of the 900 MHz grade
# =============================================================================

# The release 1.1 sources, synthesized at the grade's clock, in a layout of
# their own. The design description is that of release 1.1 with the grade's
# periods, so every bench run, the power workload among them, clocks the
# design at 1.111 ns.
design = "build/grade900/design.json"

[vars]
flow_results = "build/grade900/flow/results/asap7/mxu/grade900"
start_results = "build/flow/results/asap7/mxu/drain_stall"

[files]
synth = "build/grade900/synth/mxu.v"
def   = "$flow_results/6_final.def"
gds   = "$flow_results/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen start
# -----------------------------------------------------------------------------

# The grade's abstract replaces that of the 800 MHz releases in the chip
# without a change, so the ports, pins, their order and the outline of the
# routed release 1.1 layout stay. Cells, trees and wires inside are laid
# anew.
[frozen]
start  = "$start_results/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 900 MHz grade must drop into the place of the 800 MHz releases, whose abstract the chip already uses"

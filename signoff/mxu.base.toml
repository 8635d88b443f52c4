# =============================================================================
# mxu.base.toml
# Sources and layout of release 1.0
# =============================================================================

design = "design.json"

[vars]
flow_results = "build/flow/results/asap7/mxu/base"

[files]
synth = "build/synth/mxu.v"
def   = "$flow_results/6_final.def"
gds   = "$flow_results/6_final.gds"

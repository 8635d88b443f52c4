# =============================================================================
# mxu-drain-stall.files.toml
# Sources, layout and frozen start of release 1.1
# =============================================================================

# The patched sources, their netlist and the layout of the functional ECO.
design = "build/eco/drain_stall/design.json"

[vars]
flow_results = "build/flow/results/asap7/mxu/drain_stall"
start_results = "build/flow/results/asap7/mxu/base"

[files]
synth = "build/eco/drain_stall/synth/mxu.v"
def   = "$flow_results/6_final.def"
gds   = "$flow_results/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen start
# -----------------------------------------------------------------------------

# The ECO starts from the routed layout of release 1.0. Ports, pins, their
# order, the outline and the places of every start cell stay, and so does
# the clock tree apart from the new flops on its leaves. The excepted cells
# are the seven gates of the old read data and interrupt cones, which drive
# nothing once those four registers take their new fan-in and are removed,
# and the 18 new flops, which join the trees of group 3.
[frozen]
start  = "$start_results/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_26367_", "_26368_", "_26390_", "_26391_", "_26394_", "_43088_", "_43089_",
          "u_csr.drain_stall_ack$_SDFF_PP0_", "u_csr.events[4]$_SDFF_PP0_", "u_csr.irq_enable[4]$_SDFFE_PP0P_",
          "u_drain.stall_count[*]$_SDFFE_PP0P_", "u_drain.stall_event$_SDFFE_PP0P_",
          "u_drain.stall_pending$_SDFFE_PP0P_"]
reason = "release 1.1 adds the drain stall event to the routed release 1.0 layout, which must stay in place"

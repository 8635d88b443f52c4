# =============================================================================
# mxu-drain-stall.toml
# Sign-off of release 1.1 on the functional workload
# =============================================================================

include = ["signoff/mxu.limits.toml", "signoff/mxu.common.toml", "signoff/mxu-drain-stall.files.toml",
           "signoff/mxu.sources.toml", "signoff/mxu-drain-stall.offsets.toml", "signoff/mxu.verify.toml"]

[power]
mode     = "func"
workload = "test=workload"
from_ns  = "workload_window_start_ns"
to_ns    = "workload_window_end_ns"

# The same macro powers as release 1.0, which the change leaves alone.
[power.macro_mw]
fakeram_256x64    = 1.0
fakeram7_256x32   = 1.0

# -----------------------------------------------------------------------------
# ECO targets
# -----------------------------------------------------------------------------

# Set from the plan of the change before its first layout run: about 105
# logic cells with 18 flops, up to 100 repair buffers and up to 300 fill
# cells around them; no start cell moves; the changed nets, the scan and
# clock nets of the new flops, the nets of the repair and the neighbours
# that the router takes up again.
[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

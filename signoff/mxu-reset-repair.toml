# =============================================================================
# mxu-reset-repair.toml
# Sign-off of release 1.5.1 on the functional workload
# =============================================================================

include = ["signoff/mxu.limits.toml", "signoff/mxu-clock-root.common.toml", "signoff/mxu-reset-repair.files.toml",
           "signoff/mxu.sources.toml", "signoff/mxu-clock-root.offsets.toml", "signoff/mxu.verify.toml"]

[power]
mode     = "func"
workload = "test=workload"
from_ns  = "workload_window_start_ns"
to_ns    = "workload_window_end_ns"

# The same macro powers as releases 1.0 to 1.5.
[power.macro_mw]
fakeram_256x64    = 1.0
fakeram7_256x32   = 1.0

# -----------------------------------------------------------------------------
# Release 1.5.1 targets
# -----------------------------------------------------------------------------

# Set from the plan of the revision, before its first layout: no cell is
# added, and the nets rerouted are the 31 of the mapped change with a few
# neighbours. The revision keeps every goal of release 1.5, whose base
# layers it reuses.

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.040

[[goal]]
figure = "setup_slack_capture_SS_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "power_mw"
max = 41.92

[[goal]]
figure = "cell_area_um2"
max = 4459

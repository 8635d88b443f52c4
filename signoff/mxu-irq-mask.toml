# =============================================================================
# mxu-irq-mask.toml
# Sign-off of release 1.4.1 on the functional workload
# =============================================================================

include = ["signoff/mxu.limits.toml", "signoff/mxu-irq-mask.common.toml", "signoff/mxu-irq-mask.files.toml",
           "signoff/mxu.sources.toml", "signoff/mxu-spares.offsets.toml", "signoff/mxu.verify.toml"]

[power]
mode     = "func"
workload = "test=workload"
from_ns  = "workload_window_start_ns"
to_ns    = "workload_window_end_ns"

# The same macro powers as releases 1.0 to 1.4.
[power.macro_mw]
fakeram_256x64    = 1.0
fakeram7_256x32   = 1.0

# -----------------------------------------------------------------------------
# Release 1.4.1 targets
# -----------------------------------------------------------------------------

# Set from the plan of the revision, before its first layout: no cell is
# added, and the nets rerouted are those of the change's plan. The timing
# goals are the minimums asked of the revision.

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

[[goal]]
figure = "hold_slack_ns"
min = 0.004

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.040

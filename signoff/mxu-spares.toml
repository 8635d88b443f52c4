# =============================================================================
# mxu-spares.toml
# Sign-off of release 1.4 on the functional workload
# =============================================================================

include = ["signoff/mxu.limits.toml", "signoff/mxu.common.toml", "signoff/mxu-spares.files.toml",
           "signoff/mxu.sources.toml", "signoff/mxu-spares.offsets.toml", "signoff/mxu.verify.toml"]

[power]
mode     = "func"
workload = "test=workload"
from_ns  = "workload_window_start_ns"
to_ns    = "workload_window_end_ns"

# The same macro powers as releases 1.0 to 1.2.
[power.macro_mw]
fakeram_256x64    = 1.0
fakeram7_256x32   = 1.0

# -----------------------------------------------------------------------------
# Release 1.4 targets
# -----------------------------------------------------------------------------

# Set from the plan of release 1.4, before its first routed layout: release
# 1.2 with about 90 um2 of spare cells and 90 more clocked flops. The hold
# cells are counted by the own checks (at most 600, at most 100 on the ring
# inputs), with the input port buffers sized for hold counted beside them.

[[goal]]
figure = "power_mw"
max = 42.5

[[goal]]
figure = "cell_area_um2"
max = 4550

[[goal]]
figure = "hold_slack_ns"
min = 0.004

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.040

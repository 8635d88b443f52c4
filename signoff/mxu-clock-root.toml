# =============================================================================
# mxu-clock-root.toml
# Sign-off of release 1.5 on the functional workload
# =============================================================================

include = ["signoff/mxu.limits.toml", "signoff/mxu-clock-root.common.toml", "signoff/mxu-clock-root.files.toml",
           "signoff/mxu.sources.toml", "signoff/mxu-clock-root.offsets.toml", "signoff/mxu.verify.toml"]

[power]
mode     = "func"
workload = "test=workload"
from_ns  = "workload_window_start_ns"
to_ns    = "workload_window_end_ns"

# The same macro powers as releases 1.0 to 1.4.1.
[power.macro_mw]
fakeram_256x64    = 1.0
fakeram7_256x32   = 1.0

# -----------------------------------------------------------------------------
# Release 1.5 targets
# -----------------------------------------------------------------------------

# Set from the plan of release 1.5, before its first routed layout. The
# root muxes add 1.0 to 1.6 um2 to the cell area of release 1.4, and the
# other figures are those of release 1.4 or the minimums asked of it.
# Capture setup keeps 30 ps, which release 1.2 missed when its ring stage
# and macros were clocked early. The own checks count the hold cells and
# the port buffers sized for hold.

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

# =============================================================================
# mxu-recovery.toml
# Sign-off of release 1.2 on the functional workload
# =============================================================================

include = ["signoff/mxu.limits.toml", "signoff/mxu.common.toml", "signoff/mxu-recovery.files.toml",
           "signoff/mxu.sources.toml", "signoff/mxu-recovery.offsets.toml", "signoff/mxu.verify.toml"]

[power]
mode     = "func"
workload = "test=workload"
from_ns  = "workload_window_start_ns"
to_ns    = "workload_window_end_ns"

# The same macro powers as releases 1.0 and 1.1.
[power.macro_mw]
fakeram_256x64    = 1.0
fakeram7_256x32   = 1.0

# -----------------------------------------------------------------------------
# Release 1.2 targets
# -----------------------------------------------------------------------------

# Set from the plan of release 1.2: the hold cells and the clock leaf
# buffers take out about 0.8 and 0.3 mW and 230 um2, the sized port buffers
# put about 10 um2 back. The timing goals are the minimums asked of the
# release. The hold cells are counted by the own checks (at most
# 600, at most 100 on the ring inputs).

[[goal]]
figure = "power_mw"
max = 42.0

[[goal]]
figure = "cell_area_um2"
max = 4450

[[goal]]
figure = "hold_slack_ns"
min = 0.004

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.040

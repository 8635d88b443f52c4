# =============================================================================
# mxu-reset-repair-shift.toml
# Sign-off of release 1.5.1 on the scan shift workload
# =============================================================================

include = ["signoff/mxu.limits.toml", "signoff/mxu-clock-root.common.toml", "signoff/mxu-reset-repair.files.toml",
           "signoff/mxu.sources.toml", "signoff/mxu-clock-root.offsets.toml", "signoff/mxu.verify.toml"]

[power]
mode     = "shift"
workload = "test=shift"
from_ns  = "shift_window_start_ns"
to_ns    = "shift_window_end_ns"

# The macro clocks are stopped while shifting, as in the earlier releases.

# No more shift power than release 1.1 (9.19 mW, run 15).
[[goal]]
figure = "power_mw"
max = 9.19

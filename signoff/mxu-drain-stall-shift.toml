# =============================================================================
# mxu-drain-stall-shift.toml
# Sign-off of release 1.1 on the scan shift workload
# =============================================================================

include = ["signoff/mxu.limits.toml", "signoff/mxu.common.toml", "signoff/mxu-drain-stall.files.toml",
           "signoff/mxu.sources.toml", "signoff/mxu-drain-stall.offsets.toml", "signoff/mxu.verify.toml"]

[power]
mode     = "shift"
workload = "test=shift"
from_ns  = "shift_window_start_ns"
to_ns    = "shift_window_end_ns"

# The macro clocks are stopped while shifting, as in release 1.0.

# =============================================================================
# mxu-shift.toml
# Sign-off of mxu on the scan shift workload
# =============================================================================

include = ["signoff/mxu.limits.toml", "signoff/mxu.common.toml", "signoff/mxu.base.toml", "signoff/mxu.sources.toml", "signoff/mxu.offsets.toml", "signoff/mxu.verify.toml"]

[power]
mode     = "shift"
workload = "test=shift"
from_ns  = "shift_window_start_ns"
to_ns    = "shift_window_end_ns"

# The macro clocks are stopped while shifting, so the macros add no power
# beyond what their Liberty gives, and no macro_mw is listed.

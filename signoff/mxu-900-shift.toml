# =============================================================================
# mxu-900-shift.toml
# Sign-off of the 900 MHz grade on the scan shift workload
# =============================================================================

include = ["signoff/mxu-900.limits.toml", "signoff/mxu-900.common.toml", "signoff/mxu-900.files.toml",
           "signoff/mxu.sources.toml", "signoff/mxu-900.offsets.toml", "signoff/mxu.verify.toml"]

[power]
mode     = "shift"
workload = "test=shift"
from_ns  = "shift_window_start_ns"
to_ns    = "shift_window_end_ns"

# The macro clocks are stopped while shifting, as in the earlier releases,
# so the macros add nothing here.

# Shift power changes only by leakage at the grade's clock, which does not
# clock the shift, so the goal is that of release 1.2 (9.19 mW), inside the
# 9.5 mW asked of the grade.
[[goal]]
figure = "power_mw"
max = 9.19

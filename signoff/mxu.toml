# =============================================================================
# mxu.toml
# Sign-off of mxu on the functional workload
# =============================================================================

include = ["signoff/mxu.limits.toml", "signoff/mxu.common.toml", "signoff/mxu.sources.toml", "signoff/mxu.offsets.toml", "signoff/mxu.verify.toml"]

[power]
mode     = "func"
workload = "test=workload"
from_ns  = "workload_window_start_ns"
to_ns    = "workload_window_end_ns"

[power.macro_mw]
fakeram_256x64    = 1.2
fakeram7_256x32   = 1.2
fakeregfile_64x64 = 2.5

# =============================================================================
# mxu.toml
# Sign-off of mxu on the functional workload
# =============================================================================

include = ["signoff/mxu.limits.toml", "signoff/mxu.common.toml", "signoff/mxu.base.toml", "signoff/mxu.sources.toml", "signoff/mxu.offsets.toml", "signoff/mxu.verify.toml"]

[power]
mode     = "func"
workload = "test=workload"
from_ns  = "workload_window_start_ns"
to_ns    = "workload_window_end_ns"

# Sign-off adds these figures to each macro's own Liberty power, and every
# macro must come to at least the specification's estimate (1.2 mW for an
# operand buffer, 2.5 mW for an accumulator). On the six-pass workload the
# Liberty views give 0.21 to 0.30 mW for an operand buffer, so 1.0 mW is
# added, and 4.40 mW for an accumulator, over the estimate, so the register
# file gets no entry and keeps its Liberty power.
[power.macro_mw]
fakeram_256x64    = 1.0
fakeram7_256x32   = 1.0

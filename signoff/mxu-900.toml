# =============================================================================
# mxu-900.toml
# Sign-off of the 900 MHz grade on the functional workload
# =============================================================================

include = ["signoff/mxu-900.limits.toml", "signoff/mxu-900.common.toml", "signoff/mxu-900.files.toml",
           "signoff/mxu.sources.toml", "signoff/mxu-900.offsets.toml", "signoff/mxu.verify.toml"]

[power]
mode     = "func"
workload = "test=workload"
from_ns  = "workload_window_start_ns"
to_ns    = "workload_window_end_ns"

# The specification's macro estimates scale with the clock, to 1.35 mW for
# an operand buffer and 2.81 mW for an accumulator at 900 MHz. Sign-off adds
# these figures to each macro's own Liberty power, whose activity follows
# the workload's clock: an operand buffer's Liberty figure of 0.21 to
# 0.30 mW at 800 MHz becomes 0.24 to 0.34 mW, so the 1.0 mW added at
# 800 MHz is scaled by 900/800 as well, and every operand buffer comes to at
# least 1.35 mW. An accumulator's Liberty figure, 4.40 mW at 800 MHz and
# about 4.95 mW at 900 MHz, stays over its estimate, so it gets no entry.
[power.macro_mw]
fakeram_256x64    = 1.125
fakeram7_256x32   = 1.125

# -----------------------------------------------------------------------------
# Release 1.3 targets
# -----------------------------------------------------------------------------

# Set from the grade's plan (the synthesis at 1.111 ns, placed and at
# global route, before the first routed layout was read): the release 1.2
# power scaled by 900/800 (about 47 mW), the cells at global route
# (4,425 um2) with the routed repair's hold cells, and a setup slack of
# +29 ps at global route by the layout tool's timer, which read 18 ps
# below sign-off on release 1.2. Each is at least as tight as the minimum
# asked of the grade (50 mW, 4,800 um2, +15 ps, +4 ps). The hold cells are
# counted by the own checks (at most 600, at most 100 on the ring inputs),
# with the input port buffers sized for hold counted beside them.

[[goal]]
figure = "power_mw"
max = 48.5

[[goal]]
figure = "cell_area_um2"
max = 4600

[[goal]]
figure = "hold_slack_ns"
min = 0.004

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.025

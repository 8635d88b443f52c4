# =============================================================================
# mxu-clock-root.common.toml
# Sign-off settings shared by both workloads of release 1.5
# =============================================================================

include = "signoff/mxu.limits.toml"

# ctrl_clk is core_clk divided by two, with aligned rising edges.
related_clocks = [["core_clk", "ctrl_clk"]]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mxu-clock-root/mxu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mxu-clock-root/mxu_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/mxu-clock-root/mxu_capture.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ctrl_rst_n"]
reason = "each raw reset enters its domain through a two-flop synchronizer"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, lockup latches and chains are added after the floorplan"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches between shift groups and behind scan_in"

# -----------------------------------------------------------------------------
# Known structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]",
          "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]",
          "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]",
          "s_axil_wstrb[2]"]
reason = "no writable field lies in bits 30 to 16; MASK_ALL in bit 31 reads s_axil_wdata[31] and s_axil_wstrb[3]"

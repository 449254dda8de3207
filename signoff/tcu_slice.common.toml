# ============================================================================
# tcu_slice.common.toml  Sign-off settings of the slice partition in every release
# ============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tcu_slice_func.sdc"]
[[mode]]
name = "shift"
sdc  = ["constraints/tcu_slice_shift.sdc"]
[[mode]]
name = "capture"
sdc  = ["constraints/tcu_slice_capture.sdc"]
[[mode]]
name = "mbist"
sdc  = ["constraints/tcu_slice_mbist.sdc"]

# ----------------------------------------------------------------------------
# Slice port budgets
# ----------------------------------------------------------------------------
# Inputs arrive by 45% of the period and outputs leave by 45%, the rest of the
# cycle being the top's. In shift, scan_in and scan_en come straight from unit
# pins and arrive by 60%. scan_out leaves its lockup latch on the falling edge
# for a spine flop on the next rising edge in every mode, so 25% is left to
# the top.
[[timing.port]]
name      = ["scan_in", "scan_en"]
modes     = ["shift"]
input_pct = [0.0, 60.0]

[[timing.port]]
name       = ["scan_out"]
output_pct = [0.0, 25.0]

[[timing.port]]
name       = "*"
input_pct  = [0.0, 45.0]
output_pct = [0.0, 55.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 10.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = """Every clk flop becomes a scan flop on scan_en after the floorplan, and after \
global placement the chains are stitched from scan_in to the lockup latches, which then \
no longer take scan_in."""

[[allow]]
what   = "latch"
names  = ["g_scan*.u_lockup.u_latch"]
reason = """Scan lockup latches, one at the end of each chain, open while clk is low \
(specification, section 10.2)."""

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The slice is fed over its M6 supply pins, where the top's M7 straps land, so
# its drop counts from those pins and needs no feed points of its own.
[power]
mode   = "func"
corner = "TT"

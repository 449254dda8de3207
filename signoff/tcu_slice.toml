# ============================================================================
# tcu_slice.toml  Sign-off configuration of the slice partition
# ============================================================================

include = "signoff/tcu_slice.limits.toml"
design  = "designs/tcu_slice.json"

[files]
synth = "build/flow/tcu_slice/results/asap7/tcu_slice/base/1_2_yosys.v"
odb   = "build/flow/tcu_slice/results/asap7/tcu_slice/base/6_final.odb"
gds   = "build/flow/tcu_slice/results/asap7/tcu_slice/base/6_final.gds"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/tcu_slice_func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/tcu_slice_shift.sdc"]
[[mode]]
name = "capture"
sdc = ["constraints/tcu_slice_capture.sdc"]
[[mode]]
name = "mbist"
sdc = ["constraints/tcu_slice_mbist.sdc"]

# ----------------------------------------------------------------------------
# Slice port budgets
# ----------------------------------------------------------------------------
# Inputs arrive by 45% of the period and outputs leave by 45%, the rest of the
# cycle being the top's. In shift, scan_in and scan_en come straight from unit
# pins and arrive by 60%; scan_out has 25% left to the exit flop.
[[timing.port]]
name = ["scan_in", "scan_en"]
modes = ["shift"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 45.0]
output_pct = [0.0, 55.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

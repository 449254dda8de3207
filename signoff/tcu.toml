# ============================================================================
# tcu.toml  Sign-off configuration of the unit top level
# ============================================================================

include = "signoff/tcu.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/tcu/results/asap7/tcu/base/1_2_yosys.v"
odb   = "build/flow/tcu/results/asap7/tcu/base/6_final.odb"
gds   = "build/flow/tcu/results/asap7/tcu/base/6_final.gds"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/tcu_func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/tcu_shift.sdc"]
[[mode]]
name = "capture"
sdc = ["constraints/tcu_capture.sdc"]
[[mode]]
name = "mbist"
sdc = ["constraints/tcu_mbist.sdc"]

# ----------------------------------------------------------------------------
# Hardened slice, views of its placed database
# ----------------------------------------------------------------------------
[[macro]]
name = "tcu_slice"
lef = "build/flow/tcu_slice/views/base/tcu_slice.lef"
lib = { slow = "build/flow/tcu_slice/views/base/tcu_slice_slow.lib", typical = "build/flow/tcu_slice/views/base/tcu_slice_typical.lib", fast = "build/flow/tcu_slice/views/base/tcu_slice_fast.lib" }

# ============================================================================
# tcu.toml  Sign-off configuration of the unit top level
# ============================================================================

include = ["signoff/tcu.limits.toml", "signoff/tcu.common.toml"]
design  = "design.json"

[files]
synth = "build/flow/tcu/results/asap7/tcu/base/1_2_yosys.v"
odb   = "build/flow/tcu/results/asap7/tcu/base/6_final.odb"
gds   = "build/flow/tcu/results/asap7/tcu/base/6_final.gds"

# ----------------------------------------------------------------------------
# Hardened slice, views of its routed database
# ----------------------------------------------------------------------------
[[macro]]
name = "tcu_slice"
lef  = "build/flow/tcu_slice/views/base/tcu_slice.lef"
gds  = "build/flow/tcu_slice/results/asap7/tcu_slice/base/6_final.gds"
lib  = { slow = "build/flow/tcu_slice/views/base/tcu_slice_slow.lib", typical = "build/flow/tcu_slice/views/base/tcu_slice_typical.lib", fast = "build/flow/tcu_slice/views/base/tcu_slice_fast.lib" }

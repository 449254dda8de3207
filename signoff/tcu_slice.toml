# ============================================================================
# tcu_slice.toml  Sign-off configuration of the slice partition
# ============================================================================

include = ["signoff/tcu_slice.limits.toml", "signoff/tcu_slice.common.toml"]
design  = "designs/tcu_slice.json"

[files]
synth = "build/flow/tcu_slice/results/asap7/tcu_slice/base/1_2_yosys.v"
odb   = "build/flow/tcu_slice/results/asap7/tcu_slice/base/6_final.odb"
gds   = "build/flow/tcu_slice/results/asap7/tcu_slice/base/6_final.gds"

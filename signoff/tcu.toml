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

# ============================================================================
# tcu_eco.toml  Sign-off of the unit after the leakage ECO
# ============================================================================

include = ["signoff/tcu.limits.toml", "signoff/tcu.common.toml"]
design  = "design.json"

[files]
synth = "build/flow/tcu/results/asap7/tcu/base/1_2_yosys.v"
odb   = "build/flow/tcu/results/asap7/tcu/eco/6_final.odb"
gds   = "build/flow/tcu/results/asap7/tcu/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Hardened slice after its own ECO
# ----------------------------------------------------------------------------
[[macro]]
name   = "tcu_slice"
lef    = "build/flow/tcu_slice/views/eco/tcu_slice.lef"
gds    = "build/flow/tcu_slice/results/asap7/tcu_slice/eco/6_final.gds"
lib    = { slow = "build/flow/tcu_slice/views/eco/tcu_slice_slow.lib", typical = "build/flow/tcu_slice/views/eco/tcu_slice_typical.lib", fast = "build/flow/tcu_slice/views/eco/tcu_slice_fast.lib" }
report = "build/signoff/tcu_slice_eco/report.json"

# ----------------------------------------------------------------------------
# Start: the flow's routed unit
# ----------------------------------------------------------------------------
[frozen]
start  = "build/flow/tcu/results/asap7/tcu/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
reason = """The leakage ECO swaps LVT cells for their RVT twins on the flow's routed \
unit, with the slices' views and GDS after their own swaps. The twins share footprint \
and pins, so every cell keeps its place and every wire its shape."""

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------
# Setup and hold no worse than the flow's database of the same build (run
# release_1_2c: +14.7 ps and +5.5 ps, hold less the ECO's tolerance of
# 0.1 ps), and at least 40% less leakage in the top's own cells at the typical
# corner (0.0153 mW).
[[goal]]
figure = "setup_slack_ns"
min    = 0.0147

[[goal]]
figure = "hold_slack_ns"
min    = 0.0054

[[goal]]
figure = "leakage_power_mw"
max    = 0.0091

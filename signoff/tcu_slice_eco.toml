# ============================================================================
# tcu_slice_eco.toml  Sign-off of the slice after the leakage ECO
# ============================================================================

include = ["signoff/tcu_slice.limits.toml", "signoff/tcu_slice.common.toml"]
design  = "designs/tcu_slice.json"

[files]
synth = "build/flow/tcu_slice/results/asap7/tcu_slice/base/1_2_yosys.v"
odb   = "build/flow/tcu_slice/results/asap7/tcu_slice/eco/6_final.odb"
gds   = "build/flow/tcu_slice/results/asap7/tcu_slice/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Start: the flow's routed slice
# ----------------------------------------------------------------------------
[frozen]
start  = "build/flow/tcu_slice/results/asap7/tcu_slice/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
reason = """The leakage ECO swaps LVT cells for their RVT twins on the flow's routed \
slice. The twins share footprint and pins, so every cell keeps its place and every wire \
its shape, and only the threshold layers of the swapped cells change."""

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------
# Setup and hold no worse than the flow's database of the same build (run
# release_1_2b: +49.1 ps and +3.1 ps, hold less the ECO's tolerance of 0.1 ps),
# and at least 40% less standard-cell leakage at the typical corner
# (0.0247 mW). The command's leakage holds the
# two SRAMs, 0.1289 mW each in the kit's Liberty.
[[goal]]
figure = "setup_slack_ns"
min    = 0.0491

[[goal]]
figure = "hold_slack_ns"
min    = 0.0029

[[goal]]
figure = "cell_leakage_mw"
value  = "leakage_power_mw - 0.2578"
max    = 0.0148

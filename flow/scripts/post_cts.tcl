# ============================================================================
# post_cts.tcl  Port budgets against the built tree, then repair
# ============================================================================

# The port delays count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(TCU_SDC_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement

# ============================================================================
# outline_small_goal.tcl  Slice outline against a die-area goal it cannot meet
# ============================================================================
# Reads the synthesized slice and runs the outline script with the flow's
# utilization and width excess and the die-area bound given in
# SLICE_DIE_AREA_MAX. With the flow's own bound the script reports the
# outline; with a bound below the outline's die it must stop with FLW-0902.

read_db $::env(SYNTH_ODB)
source $::env(OUTLINE_SCRIPT)
puts "outline: $::env(DIE_AREA)"

# ============================================================================
# layout_picture.tcl  Cell and macro boxes of a routed level
# ============================================================================

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set shapes [open $::env(PICTURE_SHAPES) w]
puts $shapes "dbu [$block getDbUnitsPerMicron]"
puts $shapes "die [$block getName] [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# ----------------------------------------------------------------------------
# Macros and logic cells
# ----------------------------------------------------------------------------
# Fillers, tap cells and supply nets are left out. The hierarchical instance
# name carries the unit, which layout_picture.py reads.
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box    [$inst getBBox]
    set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    if {[$master isBlock]} {
        puts $shapes "macro [$inst getName] [$master getName] [$inst getOrient] $corners"
    } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        puts $shapes "cell [$inst getName] $corners"
        incr cells
    }
}
close $shapes

if {$cells == 0} {
    error "no logic cells in $::env(PICTURE_ODB)"
}
puts "PICTURE [$block getName] $cells cells"

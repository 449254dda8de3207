# ============================================================================
# slice_macros.tcl  Directory SRAM placement, halos and keep-outs
# ============================================================================

# The fakeram pins all lie on its left edge (M4). SRAM P stands at the west core
# edge mirrored, so its pins face east, and SRAM A at the east core edge
# unmirrored, pins facing west. Both sit on the south core edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc find_sram {block copy} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match "*${copy}*" [$inst getName]]} {
            return $inst
        }
    }
    utl::error FLW 902 "No fakeram_256x128 instance under $copy."
}

set sram_p [find_sram $block u_sram_p]
set sram_a [find_sram $block u_sram_a]
set sram_width [[$sram_p getMaster] getWidth]
set sram_height [[$sram_p getMaster] getHeight]

# Placement
$sram_p setOrient MY
$sram_p setLocation [$core xMin] [$core yMin]
$sram_p setPlacementStatus FIRM
$sram_a setOrient R0
$sram_a setLocation [expr {[$core xMax] - $sram_width}] [$core yMin]
$sram_a setPlacementStatus FIRM

# Pin-edge keep-outs
# A soft blockage in front of each pin edge keeps the global placer from
# packing logic against the 256 macro pins. Buffers and repair cells may still
# go there, since soft blockages bind only global placement.
set keepout [expr {int(6.0 * $dbu)}]
set sram_top [expr {[$core yMin] + $sram_height}]
set p_edge [expr {[$core xMin] + $sram_width}]
set a_edge [expr {[$core xMax] - $sram_width}]
set blockage [odb::dbBlockage_create $block $p_edge [$core yMin] [expr {$p_edge + $keepout}] $sram_top]
$blockage setSoft
set blockage [odb::dbBlockage_create $block [expr {$a_edge - $keepout}] [$core yMin] $a_edge $sram_top]
$blockage setSoft

utl::report [format "SRAM P at (%.2f, %.2f) MY, SRAM A at (%.2f, %.2f) R0" \
    [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
    [expr {double($a_edge) / $dbu}] [expr {double([$core yMin]) / $dbu}]]

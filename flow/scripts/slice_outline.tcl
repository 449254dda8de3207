# ============================================================================
# slice_outline.tcl  Slice die and core sized from cell and macro area
# ============================================================================

# Cell and macro area of the synthesized netlist
# Flops count at the area of their scan twins, which replace them right after
# the floorplan.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set macro_height [expr {max($macro_height, double([$master getHeight]) / $dbu)}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core outline
# The core holds cells and macros at the target utilization. The die is made
# wider than high by SLICE_WIDTH_EXCESS, so that two rows of four slices, the
# spine and the channels form a 2:1 unit die (see top_outline.tcl). Sides
# are rounded to the nearest 1.08 um, four rows and twenty sites, so that the
# utilization at the floorplan lands within about half a point of the target
# instead of always below it.
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set excess $::env(SLICE_WIDTH_EXCESS)
set margin 1.08
set step 1.08
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {($excess + sqrt($excess * $excess + 4.0 * $core_area)) / 2.0}]
set core_width [expr {$step * round($core_width / $step)}]
set core_height [expr {$step * round($core_area / $core_width / $step)}]
if {$core_height < $macro_height + 10.0} {
    utl::error FLW 901 "Slice core of $core_height um is too low for the $macro_height um SRAMs."
}

# Die outline
# A margin of four rows keeps the pins clear of the outer rails.
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
# The specification's die-area bound of a slice is checked here, where the
# outline is chosen, rather than first at sign-off.
set die_area [expr {$die_width * $die_height}]
if {$die_area > $::env(SLICE_DIE_AREA_MAX)} {
    utl::error FLW 902 [format "Slice die of %.2f x %.2f um (%.0f um2) exceeds %s um2." \
        $die_width $die_height $die_area $::env(SLICE_DIE_AREA_MAX)]
}
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::report [format "Slice cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.2f%% utilization), die %.2f x %.2f um (%.0f um2)" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    $die_width $die_height $die_area]

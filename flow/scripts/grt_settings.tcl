# ============================================================================
# grt_settings.tcl  Hold margin and M4 tracks on the SRAM pins
# ============================================================================

if {[info exists ::env(ROUTE_HOLD_SLACK_MARGIN)]} {
    set ::env(HOLD_SLACK_MARGIN) $::env(ROUTE_HOLD_SLACK_MARGIN)
}

# M4 tracks
# The SRAMs stand flush with the core edge at 1.08 um, which puts their M4
# pins halfway between the platform's M4 tracks (0.012 + 0.048 n). The
# detailed router then finds no access to some of them (DRT-0255), so the M4
# tracks are moved onto the SRAM pins. This serves until the floorplan puts
# the SRAMs on the track grid.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M4]
set grid [$block findTrackGrid $layer]
lassign [$grid getGridPatternY 0] origin count step
set offsets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pin [[$iterm getMTerm] getMPins] {
            foreach box [$pin getGeometry] {
                if {[$box getTechLayer] eq $layer} {
                    set center [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
                    lappend offsets [expr {$center % $step}]
                }
            }
        }
    }
}
set offsets [lsort -unique -integer $offsets]
if {[llength $offsets] == 1 && [lindex $offsets 0] != $origin % $step} {
    set micron [$block getDbUnitsPerMicron]
    lassign [$grid getGridPatternX 0] x_origin x_count x_step
    odb::dbTrackGrid_destroy $grid
    make_tracks M4 -x_offset [expr {double($x_origin) / $micron}] -x_pitch [expr {double($x_step) / $micron}] \
        -y_offset [expr {double([lindex $offsets 0]) / $micron}] -y_pitch [expr {double($step) / $micron}]
    puts "M4 tracks moved onto the SRAM pins: y offset [lindex $offsets 0] nm"
} elseif {[llength $offsets] > 1} {
    puts "M4 tracks kept: SRAM pins lie on [llength $offsets] different offsets"
}

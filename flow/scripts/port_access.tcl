# ============================================================================
# port_access.tcl  Edge pin access and straight guides of the unit's port nets
# ============================================================================
# Routed alone on the global-route database of run top_m8, the 267 north and
# south port nets gave 2,054 markers in one detailed-route pass, from three
# causes that the routed wires show (design review, row I15):
#   - M7's tracks stand 0.064 um apart, so three of them cross each 0.16 um
#     edge pin; the router took an access point on one beside the centre, so
#     the 0.16 um wire ran beside or across the pin (same-net spacing, and a
#     shape that M7's rectangle-only rule rejects);
#   - it often stepped up to M8 at the pin, leaving M8 steps shorter than
#     M8's minimum step;
#   - global routing sent port nets sideways on M6 in the strip between the
#     die edge and the slice rows, and back in the spine.
# port_pin_access (before global routing) puts M7's tracks three pitches
# apart (0.192 um), through the pins' centres, and closes M8 over each pin;
# port_straight_guides (before detailed routing) replaces each port net's
# guide by its pin's M7 column down to its cell. At this pitch global
# routing counts a third of M7's capacity, about 0.55 million against the
# 0.10 million that the unit's global route of top_m8 used on M7.

# M7 tracks through the pins' centres, PORT_PIN_GRID of the layer's tracks
# apart from its track origin (top_port_pins.tcl puts the pins on that grid)
proc port_m7_tracks {} {
    set block [ord::get_db_block]
    set m7 [[ord::get_db_tech] findLayer M7]
    set grid [$block findTrackGrid $m7]
    lassign [$grid getGridPatternX 0] xorigin xcount xstep
    lassign [$grid getGridPatternY 0] yorigin ycount ystep
    set pitch [expr {$::env(PORT_PIN_GRID) * [$m7 getPitchX]}]
    if {$::env(PORT_PIN_GRID) == 1 || $xstep == $pitch} {
        return 0
    }
    if {$xstep != [$m7 getPitchX]} {
        utl::error FLW 962 "M7 tracks stand [expr {$xstep / 1000.0}] um apart, not at the layer's pitch."
    }
    set bterms [concat [port_edge_bterms north] [port_edge_bterms south]]
    set offset [expr {$xorigin % $pitch}]
    set off 0
    foreach bterm $bterms {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        if {((([$box xMin] + [$box xMax]) / 2) - $offset) % $pitch} {
            incr off
        }
    }
    if {$off} {
        utl::error FLW 960 "$off edge pins lie off M7 tracks at [expr {$pitch / 1000.0}] um."
    }
    odb::dbTrackGrid_destroy $grid
    make_tracks M7 -x_offset [expr {$offset / 1000.0}] -x_pitch [expr {$pitch / 1000.0}] \
        -y_offset [expr {$yorigin / 1000.0}] -y_pitch [expr {$ystep / 1000.0}]
    utl::report "M7 tracks at [expr {$pitch / 1000.0}] um from [expr {$offset / 1000.0}] um through [llength $bterms] edge pins"
    return [llength $bterms]
}

# M8 closed over each edge pin: 0.8 um wide and 2 um into the die
proc port_m8_closed {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set m8 [[ord::get_db_tech] findLayer M8]
    set die [$block getDieArea]
    set half [expr {round(0.4 * $dbu)}]
    set depth [expr {round(2.0 * $dbu)}]
    set existing [dict create]
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $m8} {
            dict set existing [list [$box xMin] [$box yMin]] 1
        }
    }
    set count 0
    foreach bterm [concat [port_edge_bterms north] [port_edge_bterms south]] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$box yMin] <= [$die yMin]} {
            set y0 [$die yMin]
            set y1 [expr {[$die yMin] + $depth}]
        } else {
            set y0 [expr {[$die yMax] - $depth}]
            set y1 [$die yMax]
        }
        if {[dict exists $existing [list [expr {$cx - $half}] $y0]]} {
            continue
        }
        odb::dbObstruction_create $block $m8 [expr {$cx - $half}] $y0 [expr {$cx + $half}] $y1
        incr count
    }
    utl::report "M8 closed over $count edge pins"
    return $count
}

proc port_pin_access {} {
    port_m7_tracks
    port_m8_closed
}

proc port_guide_rect {x0 y0 x1 y1} {
    set rect [odb::Rect]
    $rect init $x0 $y0 $x1 $y1
    return $rect
}

# Straight guides
# Each port net with one cell pin gets its pin's M7 gcell column from the
# pin to its cell's gcell, and M1 to M6 in the gcells around the cell. A net
# with more cell pins keeps its global route, and is counted, unless multi is
# 1: its column then runs to the row of the cell nearest the pin, and M1 to M6
# cover the gcells around all its cells, so that no M7 wire of the net jogs
# (M7 takes rectangles only, and the wide rule gives a jog a notch). Given a
# list of net names, only those nets.
proc port_straight_guides {{only {}} {multi 0}} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [$block getGCellGrid]
    lassign [lrange [$grid getGridX] 0 1] gx0 gx1
    lassign [lrange [$grid getGridY] 0 1] gy0 gy1
    set xstep [expr {$gx1 - $gx0}]
    set ystep [expr {$gy1 - $gy0}]
    set ymax [[$block getDieArea] yMax]
    set layers {M1 M2 M3 M4 M5 M6 M7}
    set m7 [$tech findLayer M7]
    set count 0
    set kept 0
    foreach bterm [concat [port_edge_bterms north] [port_edge_bterms south]] {
        set net [$bterm getNet]
        if {[llength $only] && [$net getName] ni $only} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] == 0 || ([llength $iterms] > 1 && !$multi)} {
            incr kept
            continue
        }
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set column [expr {(([$pin xMin] + [$pin xMax]) / 2 / $xstep) * $xstep}]
        # Cells in gcells; the column ends at the row of the nearest one
        set xs {}
        set ys {}
        set cell_y {}
        foreach iterm $iterms {
            set cell [$iterm getBBox]
            set x [expr {(([$cell xMin] + [$cell xMax]) / 2 / $xstep) * $xstep}]
            set y [expr {(([$cell yMin] + [$cell yMax]) / 2 / $ystep) * $ystep}]
            lappend xs $x
            lappend ys $y
            if {$cell_y eq "" || abs($y - $pin_y) < abs($cell_y - $pin_y)} {
                set cell_y $y
            }
        }
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        set y0 [expr {(min([$pin yMin], $cell_y) / $ystep) * $ystep}]
        set y1 [expr {min(((max([$pin yMax], $cell_y + $ystep) + $ystep - 1) / $ystep) * $ystep, $ymax)}]
        odb::dbGuide_create $net $m7 $m7 [port_guide_rect $column $y0 [expr {$column + $xstep}] $y1] 0
        set x0 [expr {min([tcl::mathfunc::min {*}$xs], $column) - $xstep}]
        set x1 [expr {max([tcl::mathfunc::max {*}$xs], $column) + 2 * $xstep}]
        set box [port_guide_rect $x0 [expr {[tcl::mathfunc::min {*}$ys] - $ystep}] \
                     $x1 [expr {[tcl::mathfunc::max {*}$ys] + 2 * $ystep}]]
        foreach lower [lrange $layers 0 5] upper [lrange $layers 1 6] {
            odb::dbGuide_create $net [$tech findLayer $lower] [$tech findLayer $lower] $box 0
            odb::dbGuide_create $net [$tech findLayer $lower] [$tech findLayer $upper] $box 0
        }
        incr count
    }
    utl::report "Straight guides on $count port nets; $kept with more than one cell pin, or none, keep their global route"
    return $count
}

# ============================================================================
# port_route_trial.tcl  Detailed route of the unit's port nets alone
# ============================================================================
# A trial, not a check: it reads a database of the unit's global-route stage,
# removes every signal net but the north and south port nets, routes those
# with the flow's detailed router and writes the router's markers. Markers
# from this trial come from the port nets, their pins, the supply and the
# obstructions alone. It takes about 40 minutes on 10 threads for all 267
# nets and 15 minutes on 3 threads for 20.
#
#   TRIAL_ODB      database after global routing (5_1_grt.odb)
#   TRIAL_OUT      folder for the marker reports and the routed database
#   TRIAL_NETS     number of nets from each edge, all if unset
#   TRIAL_GUIDES   "global" (the stage's guides) or "straight" (each net's
#                  guide replaced by its pin's M7 gcell column down to its
#                  cell, and M1 to M6 around the cell)
#   TRIAL_ITER     last iteration of the router (default 1)
#   TRIAL_EXTRA    a Tcl file sourced before routing, with the change under
#                  trial (the kept nets are in the dict ::trial_nets, name to
#                  edge pin)

read_db $::env(TRIAL_ODB)
source [file join [file dirname [info script]] port_nets.tcl]
source [file join [file dirname [info script]] top_layer_rc.tcl]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(TRIAL_OUT)
file mkdir $out

# Port nets kept, every other signal net removed
set keep [dict create]
foreach edge {north south} {
    set bterms [port_edge_bterms $edge]
    if {[info exists ::env(TRIAL_NETS)]} {
        set bterms [lrange $bterms 0 [expr {$::env(TRIAL_NETS) - 1}]]
    }
    foreach bterm $bterms {
        dict set keep [[$bterm getNet] getName] $bterm
    }
}
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
set removed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $keep [$net getName]]} {
        continue
    }
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    incr removed
}
puts "TRIAL: [dict size $keep] port nets kept, $removed nets removed"

proc trial_rect {x0 y0 x1 y1} {
    set rect [odb::Rect]
    $rect init $x0 $y0 $x1 $y1
    return $rect
}

# Straight guides
if {[info exists ::env(TRIAL_GUIDES)] && $::env(TRIAL_GUIDES) eq "straight"} {
    set grid [$block getGCellGrid]
    lassign [lrange [$grid getGridX] 0 1] gx0 gx1
    lassign [lrange [$grid getGridY] 0 1] gy0 gy1
    set xstep [expr {$gx1 - $gx0}]
    set ystep [expr {$gy1 - $gy0}]
    set ymax [[$block getDieArea] yMax]
    set layers {M1 M2 M3 M4 M5 M6 M7}
    set count 0
    dict for {name bterm} $keep {
        set net [$bterm getNet]
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} {
            puts "TRIAL: $name keeps its guides ([llength $iterms] cell pins)"
            continue
        }
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        set cell [[lindex $iterms 0] getBBox]
        set column [expr {(([$pin xMin] + [$pin xMax]) / 2 / $xstep) * $xstep}]
        set cell_x [expr {(([$cell xMin] + [$cell xMax]) / 2 / $xstep) * $xstep}]
        set cell_y [expr {(([$cell yMin] + [$cell yMax]) / 2 / $ystep) * $ystep}]
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        set y0 [expr {(min([$pin yMin], $cell_y) / $ystep) * $ystep}]
        set y1 [expr {min(((max([$pin yMax], $cell_y + $ystep) + $ystep - 1) / $ystep) * $ystep, $ymax)}]
        set m7 [$tech findLayer M7]
        odb::dbGuide_create $net $m7 $m7 [trial_rect $column $y0 [expr {$column + $xstep}] $y1] 0
        set x0 [expr {min($cell_x, $column) - $xstep}]
        set x1 [expr {max($cell_x, $column) + 2 * $xstep}]
        foreach lower [lrange $layers 0 5] upper [lrange $layers 1 6] {
            set box [trial_rect $x0 [expr {$cell_y - $ystep}] $x1 [expr {$cell_y + 2 * $ystep}]]
            odb::dbGuide_create $net [$tech findLayer $lower] [$tech findLayer $lower] $box 0
            odb::dbGuide_create $net [$tech findLayer $lower] [$tech findLayer $upper] $box 0
        }
        incr count
    }
    puts "TRIAL: straight guides on $count port nets"
}

set ::trial_nets $keep
if {[info exists ::env(TRIAL_EXTRA)]} {
    source $::env(TRIAL_EXTRA)
}

set last [expr {[info exists ::env(TRIAL_ITER)] ? $::env(TRIAL_ITER) : 1}]
set_routing_layers -signal M2-M8
detailed_route -output_drc $out/port_route_drc.rpt -droute_end_iter $last -drc_report_iter_step 1 -verbose 1
write_db $out/port_route.odb

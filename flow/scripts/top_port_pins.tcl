# ============================================================================
# top_port_pins.tcl  North and south pin bands on M7
# ============================================================================

source [file join [file dirname [info script]] port_nets.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set ::die [$block getDieArea]
set m7 [$tech findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] ::track_origin track_count ::track_pitch
set ::pitch [expr {$::env(PORT_PIN_TRACKS) * $::track_pitch}]
# Every pin centre lies on one grid of PORT_PIN_GRID tracks from the track
# origin, so that M7's tracks can be put through all of them at that pitch
# (port_access.tcl): the bands start on that grid and step over the straps
# by it.
set grid_tracks [expr {[info exists ::env(PORT_PIN_GRID)] ? $::env(PORT_PIN_GRID) : 1}]
if {$::env(PORT_PIN_TRACKS) % $grid_tracks} {
    utl::error FLW 961 "PORT_PIN_TRACKS is not a multiple of PORT_PIN_GRID."
}
set ::grid_pitch [expr {$grid_tracks * $::track_pitch}]
set half_width [expr {round($::env(PORT_NET_WIDTH) * $dbu / 2)}]
set ::clearance [expr {$half_width + round($::env(PORT_NET_SPACING) * $dbu)}]
set pin_length [expr {round($::env(PORT_PIN_LENGTH) * $dbu)}]

# M7 straps
# The pins step over the strap pairs, so that each port wire runs straight
# down its track over the slice row.
set ::straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $m7} {
                lappend ::straps [list [$wire xMin] [$wire xMax]]
            }
        }
    }
}
if {![llength $::straps]} {
    utl::error FLW 940 "No M7 straps found: the pin bands must follow the power grid."
}
proc track_free {x} {
    foreach strap $::straps {
        if {$x + $::clearance > [lindex $strap 0] && $x - $::clearance < [lindex $strap 1]} {
            return 0
        }
    }
    return 1
}

# Bus order
# Pins of a bus stand in bit order, and the buses of an edge follow each
# other in the order listed, with a gap of one pitch between them.
proc bit_key {name} {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        return [list $bus $bit]
    }
    return [list $name 0]
}
proc edge_groups {edge} {
    set groups [dict create]
    foreach bterm [port_edge_bterms $edge] {
        lassign [bit_key [$bterm getName]] bus bit
        dict lappend groups $bus [list $bit $bterm]
    }
    return $groups
}
set ::bus_order {
    north {probe_valid probe_inv probe_addr probe_ts probe_ready probe_resp_valid probe_resp_conflict}
    south {access0_valid access0_write access0_thread access0_addr access0_ready
           txn_valid txn_commit txn_thread txn_ts txn_ready txn_busy txn_promoted
           clk rst_n
           abort_vector abort_cause
           access1_valid access1_write access1_thread access1_addr access1_ready}
}

# Tracks of a band from its first track on
proc band_tracks {first slots} {
    set tracks {}
    set x $first
    foreach slot $slots {
        if {$slot eq "gap"} {
            set x [expr {$x + $::pitch}]
            continue
        }
        while {![track_free $x]} {
            set x [expr {$x + $::grid_pitch}]
        }
        if {$x > [$::die xMax] - $::pitch} {
            utl::error FLW 941 "Pin band runs past the die edge."
        }
        lappend tracks $x
        set x [expr {$x + $::pitch}]
    }
    return $tracks
}

set placed 0
foreach edge {north south} {
    set groups [edge_groups $edge]
    set slots {}
    foreach bus [dict get $::bus_order $edge] {
        if {![dict exists $groups $bus]} {
            utl::error FLW 942 "Bus $bus has no pin on the $edge edge."
        }
        if {[llength $slots]} {
            lappend slots gap
        }
        foreach entry [lsort -integer -index 0 [dict get $groups $bus]] {
            lappend slots [lindex $entry 1]
        }
        dict unset groups $bus
    }
    if {[dict size $groups]} {
        utl::error FLW 943 "Pins without a band on the $edge edge: [dict keys $groups]"
    }

    # The band is centred on the die, over the spine logic between the
    # slices' columns, and found again once its span with the skipped straps
    # is known.
    set centre [expr {([$::die xMin] + [$::die xMax]) / 2}]
    set first [expr {$::track_origin + round(double($centre - $::track_origin) / $::grid_pitch) * $::grid_pitch}]
    for {set pass 0} {$pass < 3} {incr pass} {
        set tracks [band_tracks $first $slots]
        set span [expr {[lindex $tracks end] - [lindex $tracks 0]}]
        set first [expr {$centre - $span / 2}]
        set first [expr {$::track_origin + round(double($first - $::track_origin) / $::grid_pitch) * $::grid_pitch}]
    }
    set tracks [band_tracks $first $slots]

    set y [expr {$edge eq "north" ? [$::die yMax] - $pin_length / 2 : [$::die yMin] + $pin_length / 2}]
    set pins [lsearch -all -inline -not -exact $slots gap]
    foreach bterm $pins x $tracks {
        place_pin -pin_name [$bterm getName] -layer M7 \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -pin_size [list [expr {2.0 * $half_width / $dbu}] [expr {double($pin_length) / $dbu}]]
        incr placed
    }
    utl::report [format "%s pins: %d from x = %.3f to %.3f um at a %.3f um pitch" $edge [llength $pins] \
        [expr {double([lindex $tracks 0]) / $dbu}] [expr {double([lindex $tracks end]) / $dbu}] [expr {double($::pitch) / $dbu}]]
}
assign_port_rule

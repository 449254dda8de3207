# ============================================================================
# floorplan_bad_unit.tcl  Unit floorplan with eight planted faults
# ============================================================================
# Writes a copy of a unit floorplan with one fault for each of the checks
# "pin sides", "north pin pitch", "south pins off M7 straps", "north pin
# grid", "south bus access1_addr", "port net rule", "slice orientation" and
# "channel cells". check_floorplan.py must fail the copy on exactly these
# eight.

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] track_origin track_count track_pitch

proc pin_box {name} {
    set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    return [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pin_x {name} {
    lassign [pin_box $name] layer x0 y0 x1 y1
    return [expr {($x0 + $x1) / 2}]
}

# The pin keeps its layer, size and height and takes a new centre x, or the
# box given.
proc move_pin {name x {box {}}} {
    set bterm [[ord::get_db_block] findBTerm $name]
    lassign [pin_box $name] layer x0 y0 x1 y1
    if {$box ne ""} {
        lassign $box x0 y0 x1 y1
    } else {
        set half [expr {($x1 - $x0) / 2}]
        set x0 [expr {$x - $half}]
        set x1 [expr {$x + $half}]
    }
    odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
}

proc edge_pins {edge} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set pins {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [lindex [$bpin getBoxes] 0]
            if {($edge eq "north" && [$box yMax] == [$die yMax]) || ($edge eq "south" && [$box yMin] == [$die yMin])} {
                lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName]]
            }
        }
    }
    return [lsort -integer -index 0 $pins]
}

set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] && [$wire getTechLayer] eq $m7} {
                    lappend straps [list [$wire xMin] [$wire xMax]]
                }
            }
        }
    }
}

# West pin on the east edge
set west_pin tdo
lassign [pin_box $west_pin] layer x0 y0 x1 y1
move_pin $west_pin 0 [list [expr {[$die xMax] - ($x1 - $x0)}] $y0 [$die xMax] $y1]

# North pin one pin-grid step from its neighbour
# The pin stays between the bits around it and on the pin grid, so only the
# pitch is wrong.
set grid [expr {$::env(PORT_PIN_GRID) * $track_pitch}]
set north [edge_pins north]
set pitch [expr {[lindex $north 1 0] - [lindex $north 0 0]}]
for {set i 1} {$i < [llength $north] - 1} {incr i} {
    set pitch [expr {min($pitch, [lindex $north [expr {$i + 1}] 0] - [lindex $north $i 0])}]
}
set pitch_pin ""
for {set i 0} {$i < [llength $north] - 2} {incr i} {
    lassign [lindex $north $i] x_low
    lassign [lindex $north [expr {$i + 1}]] x_mid name
    lassign [lindex $north [expr {$i + 2}]] x_high
    if {$x_mid - $x_low == $pitch && $x_high - $x_mid == $pitch} {
        move_pin $name [expr {$x_low + $grid}]
        set pitch_pin $name
        break
    }
}

# South pin beside a strap
# The first pin past a strap moves to the last point of the pin grid closer
# to the strap than a port wire's clearance, which keeps it on the grid and
# after the pin before.
set clearance [expr {round(0.152 * $dbu)}]
set south [edge_pins south]
set strap_pin ""
for {set i 1} {$i < [llength $south] && $strap_pin eq ""} {incr i} {
    lassign [lindex $south [expr {$i - 1}]] x_before
    lassign [lindex $south $i] x name
    foreach strap $straps {
        lassign $strap strap_low strap_high
        if {$strap_low > $x_before && $strap_high < $x} {
            set limit [expr {$strap_high + $clearance - 1}]
            set track [expr {$track_origin + (($limit - $track_origin) / $grid) * $grid}]
            move_pin $name $track
            set strap_pin $name
            break
        }
    }
}

# Last north pin one track east, off the pin grid: its step from the pin
# before grows by a track, so pitch and band stay as they were.
set grid_pin [lindex [edge_pins north] end 1]
move_pin $grid_pin [expr {[pin_x $grid_pin] + $track_pitch}]

# Two bits of access1_addr swapped
# The pair is taken from the middle of the bus, away from the moved pin.
set bit 20
while {"access1_addr\[$bit\]" eq $strap_pin || "access1_addr\[[expr {$bit + 1}]\]" eq $strap_pin} {
    incr bit 2
}
set first "access1_addr\[$bit\]"
set second "access1_addr\[[expr {$bit + 1}]\]"
set first_x [pin_x $first]
move_pin $first [pin_x $second]
move_pin $second $first_x

# Port net rule
# The rule keeps its name at the double width that M7 does not allow, and
# one port net loses it.
set rule [$block findNonDefaultRule port_m7]
[$rule getLayerRule $m7] setWidth [expr {round(0.064 * $dbu)}]
[[$block findBTerm txn_valid] getNet] setNonDefaultRule NULL

# Slice 5 of the north row placed R0
set slices [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tcu_slice" && [regexp {slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        dict set slices $index $inst
    }
}
set turned [dict get $slices 5]
set location [$turned getLocation]
$turned setPlacementStatus PLACED
$turned setOrient R0
$turned setLocation {*}$location
$turned setPlacementStatus FIRM

# Tap cell in the channel between slices 1 and 2
set left [[dict get $slices 1] getBBox]
set right [[dict get $slices 2] getBBox]
set channel_x [expr {([$left xMax] + [$right xMin]) / 2}]
set channel_y [expr {([$left yMin] + [$left yMax]) / 2}]
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus PLACED
        $inst setLocation $channel_x $channel_y
        $inst setPlacementStatus LOCKED
        break
    }
}

utl::report "Faults: $west_pin east, $pitch_pin pitch, $strap_pin on a strap, $grid_pin off the grid, $first and $second swapped, rule, slice 5, tap cell"
write_db $::env(BAD_ODB)

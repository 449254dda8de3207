# ============================================================================
# port_nets.tcl  North and south port nets of the unit
# ============================================================================

# Edge pins
# The probe port stands on the north edge and the core ports on the south
# edge. Each net crosses a slice row on M7 to its first cell at the spine edge.
proc port_edge {name} {
    if {[string match probe_* $name]} {
        return north
    }
    if {[regexp {^(access[01]_|txn_|abort_)} $name] || $name in {clk rst_n}} {
        return south
    }
    return ""
}

proc port_edge_bterms {edge} {
    set bterms {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [port_edge [$bterm getName]] eq $edge} {
            lappend bterms $bterm
        }
    }
    return $bterms
}

# Wide M7 rule
# M7 allows 0.16 um as its next width and wants 0.072 um beside any wire wider
# than 0.033 um, which its spacing table gives and detailed routing keeps.
# The rule names the width only: with the spacing written into it as well,
# global routing counted each net as five M7 tracks, overflowed over the slice
# rows at a five-track pitch and dropped the rule on 23 nets (GRT-0273). The
# other layers keep their own width and spacing.
proc port_rule {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rule [$block findNonDefaultRule port_m7]
    if {$rule eq "NULL"} {
        set rule [odb::dbTechNonDefaultRule_create $block port_m7]
    }
    # Every routing layer gets a layer rule: a net on a rule that lacks one
    # for a layer it is routed on crashes the global-route estimate (signal
    # 11 in layerRC, on port nets that jog on M8).
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
            set layer_rule [odb::dbTechLayerRule_create $rule $layer]
        }
        if {[$layer getName] eq "M7"} {
            set width [expr {round($::env(PORT_NET_WIDTH) * $dbu)}]
            if {[$layer getSpacing $width] < round($::env(PORT_NET_SPACING) * $dbu)} {
                utl::error FLW 946 "M7 keeps less than PORT_NET_SPACING beside a wire of PORT_NET_WIDTH."
            }
            $layer_rule setWidth $width
            $layer_rule setSpacing [$layer getSpacing]
        } else {
            $layer_rule setWidth [$layer getWidth]
            $layer_rule setSpacing [$layer getSpacing]
        }
    }
    return $rule
}

# The rule goes on the net that holds each edge pin. Port buffering hands the
# pin a new net, so every stage that may have changed it assigns it again.
# A net that held the rule before port buffering or repair keeps it on the
# cells' side, and nets split from it inherit it (789 nets carried it after
# the tree step of the unit's first run on the new pin plan), so the rule is
# also taken off every net that holds no edge pin.
proc assign_port_rule {} {
    set rule [port_rule]
    set count 0
    set edge_nets [dict create]
    foreach edge {north south} {
        foreach bterm [port_edge_bterms $edge] {
            set net [$bterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            $net setNonDefaultRule $rule
            dict set edge_nets [$net getName] 1
            incr count
        }
    }
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
        set net_rule [$net getNonDefaultRule]
        if {$net_rule ne "NULL" && [$net_rule getName] eq [$rule getName] && ![dict exists $edge_nets [$net getName]]} {
            $net setNonDefaultRule NULL
            incr cleared
        }
    }
    utl::report "Port nets on rule port_m7: $count; rule taken off $cleared other nets"
    return $count
}

# The edge pins' buffers stand FIRM beside each other at the spine edge, so a
# buffer that repair sizes up overlaps its neighbour, which legalizing does
# not move (DPL-0033 after repair at global routing, unit's first run on the
# new pin plan). They keep their size: dont_touch, with their pin nets.
proc port_cells_dont_touch {} {
    set count 0
    foreach edge {north south} {
        foreach bterm [port_edge_bterms $edge] {
            set inst [port_first_cell $bterm]
            if {$inst ne "NULL"} {
                $inst setDoNotTouch 1
                incr count
            }
        }
    }
    return $count
}

# Lowest spine row under the band for the south edge, highest for the north
# edge. The channels hold short rows of their own at other heights.
proc port_edge_row {edge spine_low spine_high x_low x_high} {
    set found ""
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        if {$y < $spine_low || [$box yMax] > $spine_high || [$box xMin] > $x_low || [$box xMax] < $x_high} {
            continue
        }
        if {$found eq "" || ($edge eq "south" && $y < $found) || ($edge eq "north" && $y > $found)} {
            set found $y
        }
    }
    if {$found eq ""} {
        utl::error FLW 944 "No spine row found for the $edge port cells."
    }
    return $found
}

# The one buffer on an edge pin's net
proc port_first_cell {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        return NULL
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return NULL
    }
    return $inst
}

# Registers on the buffer's inner net: those that an input buffer feeds, or
# the one that drives an output buffer
proc port_registers {buffer} {
    set registers {}
    foreach iterm [$buffer getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[[$iterm getNet] getBTerms] ne ""} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            set inst [$other getInst]
            if {$inst ne $buffer && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
                lappend registers $inst
            }
        }
    }
    return $registers
}

# First cells
# Each edge pin's buffer stands at the spine edge under its pin, and the
# registers behind it next to it, so that their gated clock trees stay short.
# They are placed here on free sites of the rows along the edge, nearest
# their pins, and kept FIRM through repair and legalizing. A sideways shift
# costs PORT_CELL_SHIFT_COST times a row, because a buffer off its pin's
# column put the port net's jog over the slice row in global routing,
# where no horizontal layer is free. Placement regions
# would serve too, but check_placement fails on any region in this floorplan,
# whose rows do not start at the die edge. Outputs get a strong driver for the
# long wire. The pin nets are dont_touch, since no cell can stand on the wire
# over the slice row.
proc port_first_cells {spine_low spine_high} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows $::env(PORT_CELL_ROWS)
    set gap $::env(PORT_CELL_GAP)
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set output_master [[ord::get_db] findMaster $::env(PORT_OUTPUT_BUFFER)]
    set held 0
    foreach edge {north south} {
        set cells {}
        set x_low [[$block getDieArea] xMax]
        set x_high 0
        foreach bterm [port_edge_bterms $edge] {
            set inst [port_first_cell $bterm]
            if {$inst eq "NULL"} {
                continue
            }
            # Only the pin net is held here: a held output buffer blocks the
            # buffer that repair puts ahead of it (RSZ-3006), and a held cell
            # cannot take the output driver (ODB-0368). The cells are held at
            # their size from global routing on (port_cells_dont_touch).
            [$bterm getNet] setDoNotTouch 1
            if {[$inst isFixed]} {
                continue
            }
            if {[$bterm getIoType] eq "OUTPUT"} {
                $inst swapMaster $output_master
            }
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend cells [list $inst $x 0]
            foreach register [port_registers $inst] {
                lappend cells [list $register $x 1]
            }
            set x_low [expr {min($x_low, $x)}]
            set x_high [expr {max($x_high, $x)}]
        }
        if {![llength $cells]} {
            continue
        }

        # Rows along the edge and the fixed cells on them
        set x_low [expr {$x_low - round(20.0 * $dbu)}]
        set x_high [expr {$x_high + round(20.0 * $dbu)}]
        set edge_row [port_edge_row $edge $spine_low $spine_high $x_low $x_high]
        set row_ys {}
        for {set index 0} {$index < $rows} {incr index} {
            lappend row_ys [expr {$edge eq "south" ? $edge_row + $index * $row_height : $edge_row - $index * $row_height}]
        }
        set origin_x [lindex [[lindex [$block getRows] 0] getOrigin] 0]
        set taken [dict create]
        set orients [dict create]
        foreach y $row_ys {
            dict set taken $y {}
        }
        foreach row [$block getRows] {
            set y [[$row getBBox] yMin]
            if {$y in $row_ys} {
                dict set orients $y [$row getOrient]
            }
        }
        foreach inst [$block getInsts] {
            if {![$inst isFixed]} {
                continue
            }
            set box [$inst getBBox]
            foreach y $row_ys {
                if {[$box yMin] < $y + $row_height && [$box yMax] > $y && [$box xMax] > $x_low && [$box xMin] < $x_high} {
                    dict lappend taken $y [list [$box xMin] [$box xMax]]
                }
            }
        }

        # Nearest free site, buffers first
        foreach cell [lsort -integer -index 2 [lsort -integer -index 1 $cells]] {
            lassign $cell inst x kind
            if {[$inst getGroup] ne "NULL" || [$inst isFixed]} {
                continue
            }
            set width [[$inst getMaster] getWidth]
            set target [expr {$origin_x + round(double($x - $width / 2 - $origin_x) / $site) * $site}]
            set best ""
            foreach y $row_ys row_index [lsearch -all $row_ys *] {
                for {set step 0} {$step < 400} {incr step} {
                    set found ""
                    foreach left [list [expr {$target + $step * $site}] [expr {$target - $step * $site}]] {
                        set low [expr {$left - $gap * $site}]
                        set high [expr {$left + $width + $gap * $site}]
                        set free 1
                        foreach span [dict get $taken $y] {
                            if {$low < [lindex $span 1] && $high > [lindex $span 0]} {
                                set free 0
                                break
                            }
                        }
                        if {$free} {
                            set found $left
                            break
                        }
                    }
                    if {$found ne ""} {
                        set cost [expr {$::env(PORT_CELL_SHIFT_COST) * abs($found - $target) + $row_index * $row_height}]
                        if {$best eq "" || $cost < [lindex $best 0]} {
                            set best [list $cost $found $y]
                        }
                        break
                    }
                }
            }
            if {$best eq ""} {
                utl::error FLW 945 "No free site for port cell [$inst getName] on the $edge edge."
            }
            lassign $best cost left y
            $inst setOrient [dict get $orients $y]
            $inst setLocation $left $y
            $inst setPlacementStatus FIRM
            dict lappend taken $y [list $left [expr {$left + $width}]]
            incr held
        }
    }
    utl::report "Port first cells held at the spine edge: $held"
}

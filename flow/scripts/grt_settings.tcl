# ============================================================================
# grt_settings.tcl  Hold margin and SRAM pin track check
# ============================================================================

if {[info exists ::env(ROUTE_HOLD_SLACK_MARGIN)]} {
    set ::env(HOLD_SLACK_MARGIN) $::env(ROUTE_HOLD_SLACK_MARGIN)
}

# Constraints
# The stage loads the SDC written after the tree. The project's SDC is read
# again so that a change to it reaches the routing repair, with any other
# mode's case values cleared (sdc_modes.tcl).
set ::clock_tree_built 1
source [file join [file dirname [info script]] sdc_modes.tcl]
flow_sdc_read $::env(SDC_MODE)

# SRAM pins on the M4 tracks
# The floorplan raises the SRAMs onto the M4 track grid. A pin between tracks
# gets no access from the detailed router (DRT-0255), so it stops the flow here.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M4]
set grid [$block findTrackGrid $layer]
lassign [$grid getGridPatternY 0] origin count step
set off_track 0
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
        if {($center - $origin) % $step != 0} {
            incr off_track
        }
    }
}
if {$off_track} {
    utl::error FLW 905 "$off_track SRAM pins lie off the M4 tracks."
}

# Edge port nets keep their wide M7 rule
# M7 over the slice rows carries only the straight port nets, at five tracks
# apart, which the layer's usual 25% reserve cannot hold: global routing then
# dropped their rule net by net (GRT-0273). M7 keeps its full capacity. A
# region adjustment that kept the reserve over the spine multiplied the
# layer's capacity instead (GRT-0053 read -8541%), so it is not used.
if {[info exists ::env(PORT_NET_WIDTH)]} {
    source [file join [file dirname [info script]] port_nets.tcl]
    assign_port_rule
    # global_connect skips dont_touch cells (ODB-0383), and no global
    # connection of the flow had reached the edge-pin cells that placement
    # put in: the first routed unit left 532 of their supply pins open. They
    # are connected before they are held.
    global_connect
    utl::report "Edge pin buffers kept at their size: [port_cells_dont_touch]"
    # A FIRM port cell that repair sized up before it was kept at its size
    # overlaps its neighbour, which legalizing does not move (DPL-0033 at the
    # end of the stage). Such cells are legalized here, then held again.
    if {[catch {check_placement} message]} {
        set held {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
                $inst setPlacementStatus PLACED
                lappend held $inst
            }
        }
        detailed_placement
        foreach inst $held {
            $inst setPlacementStatus FIRM
        }
        check_placement
        utl::report "Placement check failed before global routing ($message): [llength $held] FIRM cells legalized"
    }
    set_global_routing_layer_adjustment M7 0.0
}

# M8 carries signals at the unit; the platform has no layer values for it
# (top_layer_rc.tcl).
if {[info exists ::env(MAX_ROUTING_LAYER)] && $::env(MAX_ROUTING_LAYER) in {M8 M9}} {
    source [file join [file dirname [info script]] top_layer_rc.tcl]
}

# Layer reductions of the unit's own (GRT_LAYER_ADJUSTMENTS, pairs of layer
# and reduction, reason in the unit's configuration)
if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)]} {
    foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
        utl::report "Layer $layer reduced by $adjustment in global routing"
    }
}

# Lower layers closed beside the slices, so that port nets cross the slice
# rows on M7 (slice_row_obstructions.tcl). The stage's database keeps the
# obstructions for detailed routing.
if {[info exists ::env(SLICE_ROW_OBSTRUCTIONS)] && $::env(SLICE_ROW_OBSTRUCTIONS)} {
    source [file join [file dirname [info script]] slice_row_obstructions.tcl]
    if {![llength [[ord::get_db_block] getObstructions]]} {
        slice_row_obstructions
    }
}

# Edge pin access: M7 tracks through the pins' centres and M8 closed over the
# pins (port_access.tcl). After the slice row obstructions, which are made
# only on a database without obstructions.
if {[info exists ::env(PORT_PIN_ACCESS)] && $::env(PORT_PIN_ACCESS)} {
    source [file join [file dirname [info script]] port_nets.tcl]
    source [file join [file dirname [info script]] port_access.tcl]
    port_pin_access
}

# Scan links
# The stage's repair keeps ROUTE_HOLD_SLACK_MARGIN for every endpoint but the
# scan links, which grt_scan_links.tcl repairs at their own margin afterwards.
source [file join [file dirname [info script]] scan_link_hold.tcl]
scan_link_hold_exclude

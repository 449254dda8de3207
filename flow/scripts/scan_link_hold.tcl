# ============================================================================
# scan_link_hold.tcl  Hold margin of the scan chain links
# ============================================================================
# A chain link runs from one flop's QN to its neighbour's SI, mostly on the
# same clock leaf, and the flow's hold margin (ROUTE_HOLD_SLACK_MARGIN) put a
# buffer on most of them. The links get SCAN_LINK_HOLD_MARGIN instead: repair
# runs once with their hold checks set aside in this session only, then on the
# links alone. Sign-off times every link with the committed constraints.

proc scan_link_pins {} {
    return [get_pins -quiet -hierarchical */SI]
}

# Set the links' hold checks aside for a repair that follows.
proc scan_link_hold_exclude {} {
    if {![info exists ::env(SCAN_LINK_HOLD_MARGIN)]} {
        return
    }
    set pins [scan_link_pins]
    if {![llength $pins]} {
        utl::error FLW 910 "No scan flop SI pin found for the scan link hold margin."
    }
    set_false_path -hold -to $pins
    utl::report "Scan links: hold checks of [llength $pins] SI pins set aside for the first repair."
}

# Time the links again and repair them at their own margin.
proc scan_link_hold_repair {} {
    if {![info exists ::env(SCAN_LINK_HOLD_MARGIN)]} {
        return
    }
    set pins [scan_link_pins]
    unset_path_exceptions -hold -to $pins
    set before [sta::endpoint_violation_count min]
    set saved $::env(HOLD_SLACK_MARGIN)
    set ::env(HOLD_SLACK_MARGIN) $::env(SCAN_LINK_HOLD_MARGIN)
    repair_timing_helper -hold
    set ::env(HOLD_SLACK_MARGIN) $saved
    utl::report [format "Scan links: repaired at a %s ps margin; hold violators %d before, %d after." \
        $::env(SCAN_LINK_HOLD_MARGIN) $before [sta::endpoint_violation_count min]]
}

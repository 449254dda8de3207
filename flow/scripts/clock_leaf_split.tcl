# ============================================================================
# clock_leaf_split.tcl  Long clock leaves split into buffered parts
# ============================================================================

# The tree builder splits a gated net's sinks by region, and where the
# registers stand in one thin row along the spine it cut the row across its
# width, so that leaf nets of 12 to 15 registers ran 190 um and gave up to
# 204 ps of clock-pin slew at TT (sign-off allows 60). Each leaf whose buffer
# and sinks span more than CLOCK_LEAF_SPAN um (width plus height) has its
# sinks halved along their longer side until each part spans at most
# CLOCK_LEAF_GROUP um, and each
# part gets a buffer of the leaf's cell at its centre. The leaf buffer then
# drives only those buffers. The split leaves' registers are clocked one stage
# later (about 25 ps at SS), which the timing repair that follows takes in.

source [file join [file dirname [info script]] clock_nets.tcl]

set span_limit $::env(CLOCK_LEAF_SPAN)
set group_limit $::env(CLOCK_LEAF_GROUP)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Nets of the built trees: from the clock ports and from every clock gate
set roots {}
foreach name {clk pclk tck} {
    set port [$block findBTerm $name]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        lappend roots [$port getNet]
    }
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend roots $gated
        }
    }
}
set leaves {}
foreach root $roots {
    foreach net [clock_tree_nets $root] {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set sinks [leaf_sinks $net]
        if {![llength $sinks]} {
            continue
        }
        lassign [$driver getAvgXY] found dx dy
        set xs [concat $dx [lmap sink $sinks {lindex $sink 1}]]
        set ys [concat $dy [lmap sink $sinks {lindex $sink 2}]]
        set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $micron}]
        set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $micron}]
        if {$width + $height > $span_limit} {
            lappend leaves [list $net $driver $sinks]
        }
    }
}

set copies 0
foreach leaf $leaves {
    lassign $leaf net driver sinks
    set buffer [$driver getInst]
    set groups [leaf_groups $sinks $group_limit $micron]
    # Each part gets a buffer of the leaf's cell at its centre. insert_buffer
    # keeps the timer and the database in step.
    foreach group $groups {
        set cx 0.0
        set cy 0.0
        set pins {}
        foreach sink $group {
            lassign $sink iterm x y
            lappend pins [iterm_pin $iterm]
            set cx [expr {$cx + $x}]
            set cy [expr {$cy + $y}]
        }
        set count [llength $group]
        insert_buffer -buffer_cell [[$buffer getMaster] getName] -load_pins $pins \
            -location [list [expr {$cx / $count / $micron}] [expr {$cy / $count / $micron}]] \
            -buffer_name clkleaf_$copies -net_name clkleaf_net_$copies
        incr copies
    }
    utl::report [format "Clock leaf %s: %d registers in %d parts" [$net getName] [llength $sinks] [llength $groups]]
}
utl::report "[llength $leaves] clock leaves over $span_limit um, $copies leaf buffers added"

# ============================================================================
# clock_nets.tcl  Clock tree walking and pin arrival helpers
# ============================================================================

# Nets of the built tree below a clock net, down to the registers and to the
# next clock gates
proc clock_tree_nets {root} {
    set nets {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $nets
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc iterm_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pin_arrival {pin} {
    estimate_parasitics -placement
    return [get_property $pin arrival_max_rise]
}

# Register clock pins on a net, with their positions
proc leaf_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"
                || [string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
    }
    return $sinks
}

# Halves along the longer side until each part spans at most the group limit
proc leaf_groups {sinks limit micron} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $micron}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $micron}]
    if {[llength $sinks] < 2 || $width + $height <= $limit} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $micron] \
        [leaf_groups [lrange $sorted $half end] $limit $micron]]
}

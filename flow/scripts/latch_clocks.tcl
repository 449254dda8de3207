# ============================================================================
# latch_clocks.tcl  Lockup latch clocks moved to the port register mean
# ============================================================================
# The lockup latches sit on the free clk with the retimed reset, a group that
# the tree builder pads with a delay chain to the gated registers' latency.
# In the routed slice of run slice_full_pass they came out 88 ps after the
# mean arrival at the port registers, where sign-off allows 5% of the period.
# latch_clock_moves picks for each latch the net of the same tree that
# reaches it nearest to the mean register arrival, and returns the pairs of
# clock pin and net. The caller connects them: the tree step right after the
# tree is built (post_cts.tcl, LATCH_CLOCK_MOVE), or the post-route ECO
# (eco_latch_clocks.tcl), which also routes the touched nets again. Timing
# must be loaded with clocks propagated and parasitics read or estimated.
source [file join [file dirname [info script]] clock_nets.tcl]

proc latch_clock_moves {{touched_var ""}} {
    if {$touched_var ne ""} {
        upvar $touched_var touched
    }
    # Mean late arrival at the port registers
    # Sign-off compares the clock at each register next to a port with the mean
    # of those registers.
    set port_registers [dict create]
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 5000 \
            -endpoint_path_count 1] {
        dict set port_registers [[sta::sta_to_db_pin [get_property $path endpoint]] getInst] 1
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 5000 \
            -endpoint_path_count 1] {
        dict set port_registers [[sta::sta_to_db_pin [get_property $path startpoint]] getInst] 1
    }
    set total 0.0
    set count 0
    foreach inst [dict keys $port_registers] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL"} {
            continue
        }
        set arrival [get_property [iterm_pin $clock] arrival_max_rise]
        if {[string is double -strict $arrival]} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {!$count} {
        utl::error FLW 931 "No clocked port registers found."
    }
    set target [expr {$total / $count}]
    utl::report [format "%d port registers, mean clock arrival %.1f ps" $count $target]

    # Latch clock pins
    # The latches open on the falling edge, so their arrival is the falling
    # edge's less half a period. Candidates are the nets of the free clock's
    # tree, each judged by the extracted falling arrival at its driver plus
    # 0.7 ps a micron of new stub.
    set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set touched [dict create]
    set moves {}
    foreach inst [$block getInsts] {
        if {![string match DLL* [[$inst getMaster] getName]]} {
            continue
        }
        set iterm [$inst findITerm CLK]
        set old [$iterm getNet]
        set before [expr {[get_property [iterm_pin $iterm] arrival_max_fall] - $half_period}]
        lassign [$iterm getAvgXY] found x y
        set best [list $old $before]
        foreach net [clock_tree_nets [$block findNet clk]] {
            set driver [net_driver $net]
            if {$driver eq "NULL"} {
                continue
            }
            set arrival [get_property [iterm_pin $driver] arrival_max_fall]
            if {![string is double -strict $arrival]} {
                continue
            }
            lassign [$driver getAvgXY] found dx dy
            set arrival [expr {$arrival - $half_period + 0.7 * (abs($dx - $x) + abs($dy - $y)) / $micron}]
            if {abs($arrival - $target) < abs([lindex $best 1] - $target)} {
                set best [list $net $arrival]
            }
        }
        lassign $best net arrival
        if {$net ne $old} {
            lappend moves $iterm $net
            dict set touched [$old getName] $old
            dict set touched [$net getName] $net
        }
        puts [format "Latch %s/CLK from %s (%.1f ps) to %s (%.1f ps estimated), port register mean %.1f ps" \
            [$inst getName] [$old getName] $before [$net getName] $arrival $target]
    }
    return $moves
}

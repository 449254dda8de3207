# ============================================================================
# scan_stitch.tcl  Scan chains ordered by placement
# ============================================================================

# Chains SCAN_FIRST_CHAIN onwards, SCAN_CHAIN_COUNT of them, each from
# scan_in[c] through its flops to the D pin of the lockup latch that drives
# scan_out[c] (a slice), or to scan_out[c] itself (the top's own chains, whose
# ports are tied low in the RTL and are moved off the tie net). The flops are
# cut into vertical stripes of equal counts, one per chain, and each stripe
# is walked north to south in a serpentine of 2.16 um rows, so that
# neighbours in a chain are neighbours on the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set chain_count $::env(SCAN_CHAIN_COUNT)
set avoid_end [expr {[info exists ::env(SCAN_AVOID_END)] ? $::env(SCAN_AVOID_END) : {}}]
source [file join [file dirname [info script]] clock_source.tcl]

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc chain_end {block index} {
    # The lockup latch on the chain's scan_out, or the port itself.
    set port [$block findBTerm "scan_out\[$index\]"]
    set net [$port getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "Q" && [string match DLL* [[[$iterm getInst] getMaster] getName]]} {
                return [[$iterm getInst] findITerm D]
            }
        }
    }
    return $port
}

# Scan flops by clock and position
set domains [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend domains [clock_source [[$inst findITerm CLK] getNet]] [list $x $y $inst]
    }
}
if {![dict size $domains]} {
    utl::error FLW 921 "No scan flops to stitch."
}
if {[dict size $domains] > $chain_count} {
    utl::error FLW 922 "[dict size $domains] clocks for $chain_count chains."
}

# Chains of equal length
# The flops are taken clock by clock, the clock with most flops first, each
# clock's flops from west to east, and the sequence is cut into chains of
# equal counts, so that each chain is a vertical stripe. Giving each clock
# whole chains of its own left the unit's three clk chains at 512 flops
# against a mean of 478.7 over all 68 (limit 1.05 times the mean), since pclk
# holds only 56 flops. A chain that takes flops of two clocks passes from one
# to the next once, through a lockup latch (SCAN_LOCKUP_LATCH) on the clock
# of the flops before it, open while that clock is low.
set counts {}
dict for {clock flops} $domains {
    lappend counts [list [llength $flops] $clock]
}
set clocks [lmap entry [lsort -integer -decreasing -index 0 $counts] {lindex $entry 1}]
set sequence {}
foreach clock $clocks {
    foreach flop [lsort -integer -index 0 [dict get $domains $clock]] {
        lappend sequence [list $clock {*}$flop]
    }
}
set total [llength $sequence]
set latch_master ""
if {[info exists ::env(SCAN_LOCKUP_LATCH)]} {
    set latch_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_LATCH)]
    if {$latch_master eq "NULL"} {
        utl::error FLW 924 "No master $::env(SCAN_LOCKUP_LATCH) for the lockup latches."
    }
}

# Serpentine order inside a stripe, with a synchronizer's first stage kept
# off the end: the end feeds scan_out or a lockup latch, and its output
# would leave the synchronizer.
proc serpentine {flops row avoid_end} {
    set ordered [list]
    foreach flop $flops {
        lassign $flop x y inst
        set band [expr {-($y / $row)}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend ordered [list $band $key $inst]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    set ordered [lmap flop $ordered {lindex $flop 2}]
    set last [expr {[llength $ordered] - 1}]
    for {set position $last} {$position > 0} {incr position -1} {
        if {![matches_any [[lindex $ordered $position] getName] $avoid_end]} {
            break
        }
    }
    if {$position != $last} {
        set keep [lindex $ordered $position]
        set ordered [lreplace $ordered $position $position]
        lappend ordered $keep
    }
    return $ordered
}

# Stitching
# The chain map has one line a chain (index, scan_in net, its clocks in
# order, flop count), then its flops from scan_in to scan_out, with a line
# "latch NAME" where a lockup latch stands. A chain through a slice goes on
# in that slice's own map at the exit latch.
set map_file [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
set row [expr {round(2.16 * $dbu)}]
set per_chain [expr {double($total) / $chain_count}]
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set index [expr {$first_chain + $chain}]
    set from [expr {round($chain * $per_chain)}]
    set to [expr {round(($chain + 1) * $per_chain) - 1}]

    # Segments of one clock each, in the order of the sequence
    set segments {}
    set chain_clocks {}
    foreach entry [lrange $sequence $from $to] {
        set clock [lindex $entry 0]
        if {[lindex $chain_clocks end] ne $clock} {
            lappend chain_clocks $clock
            lappend segments {}
        }
        lset segments end [concat [lindex $segments end] [list [lrange $entry 1 end]]]
    }
    if {[llength $segments] > 1 && $latch_master eq ""} {
        utl::error FLW 925 "Chain $index takes flops of [join $chain_clocks { and }], and SCAN_LOCKUP_LATCH is not set."
    }

    # scan_in[c] feeds the first SI, each lockup latch the first SI after it,
    # and the chain's end moves onto the last QN.
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} {
        utl::error FLW 923 "No port scan_in\[$index\] for chain $index."
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $port connect $net
    }
    set lines {}
    set count 0
    set previous ""
    foreach segment $segments {
        set ordered [serpentine $segment $row $avoid_end]
        if {$previous ne ""} {
            set name "scan_lockup_$index\_$latches"
            set latch [odb::dbInst_create $block $latch_master $name]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $net
            $latch setLocation {*}[[lindex $ordered 0] getLocation]
            $latch setPlacementStatus PLACED
            lappend lines "  latch $name"
            incr latches
        }
        foreach inst $ordered {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $net
            }
            lappend lines "  [$inst getName]"
            incr count
        }
        set previous [lindex $ordered end]
    }
    set end [chain_end $block $index]
    $end disconnect
    $end connect $net
    puts $map_file "chain $index scan_in\[$index\] [join $chain_clocks ,] $count"
    puts $map_file [join $lines "\n"]
    utl::report "Scan chain $index: $count flops on [join $chain_clocks { then }]"
}
utl::report "Lockup latches between clocks: $latches"
close $map_file

# The tie-offs that the top's scan_out ports have left (tie_offs.tcl), where
# SCAN_TIE_OFFS is 1: the top's configuration only
if {[info exists ::env(SCAN_TIE_OFFS)] && $::env(SCAN_TIE_OFFS)} {
    source [file join [file dirname [info script]] tie_offs.tcl]
    remove_unloaded $block Scan
}

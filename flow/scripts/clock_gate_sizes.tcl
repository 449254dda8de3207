# ============================================================================
# clock_gate_sizes.tcl  Clock gates sized to the registers that they drive
# ============================================================================

# The tree builder leaves a gated net with few registers unbuffered, so an
# ICGx1 drove up to a few dozen clock pins itself, with up to 204 ps of slew
# at TT against sign-off's 60 ps. Each gate whose clock pins see more than
# CLOCK_GATE_MAX_SLEW ps at SS, with the placement estimate, takes the next
# larger gate until they do not, up to the largest.

set sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set limit $::env(CLOCK_GATE_MAX_SLEW)
set block [ord::get_db_block]
set db [ord::get_db]

proc gated_slew {inst} {
    set worst 0.0
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return $worst
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {[string is double -strict $slew] && $slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

estimate_parasitics -placement
set resized 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set index [lsearch -exact $sizes $name]
    if {$index < 0} {
        continue
    }
    set before [gated_slew $inst]
    set slew $before
    while {$slew > $limit && $index < [llength $sizes] - 1} {
        incr index
        $inst swapMaster [$db findMaster [lindex $sizes $index]]
        estimate_parasitics -placement
        set slew [gated_slew $inst]
    }
    if {[[$inst getMaster] getName] ne $name} {
        incr resized
        utl::report [format "Clock gate %s: %s to %s, clock pin slew %.1f to %.1f ps" \
            [$inst getName] $name [[$inst getMaster] getName] $before $slew]
    }
    if {$slew > $limit} {
        utl::warn FLW 947 [format "Clock gate %s still drives %.1f ps of slew." [$inst getName] $slew]
    }
}
utl::report "$resized clock gates resized"

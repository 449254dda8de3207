# ============================================================================
# slice_eco.tcl  Hold repair on the routed slice in shift mode
# ============================================================================

# The flow repairs hold in its own mode, which leaves scan_en and test_mode
# free, on its own parasitics. Sign-off's extraction of the routed slice then
# read scan_en into a few SE pins up to 9.5 ps short of hold at FF in shift
# mode, so the routed slice is timed in shift mode on sign-off's extraction
# and those paths get hold buffers. Untouched nets keep their routes.
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
source $platform/liberty_suppressions.tcl

define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {LVT RVT} {
        foreach {family date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz \
                SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
            read_liberty -corner $corner $libs/asap7sc7p5t_${family}_${vt}_${process}_nldm_${date}${suffix}
        }
    }
    read_liberty -corner $corner $libs/fakeram_256x128.lib
}

read_db $::env(ECO_INPUT)
set_dont_use $::env(ECO_DONT_USE)
set block [ord::get_db_block]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set ::clock_tree_built 1
set ::env(SDC_MODE) shift
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl

proc hold_figures {stage} {
    puts [format "ECO %s: shift hold worst %.1f ps at SS, %.1f ps at FF, %d endpoints below 0" $stage \
        [worst_slack -min -corner slow] [worst_slack -min -corner fast] [sta::endpoint_violation_count min]]
}
hold_figures before

# Cells before the round
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -signal M2-M6 -clock M2-M6
global_route -start_incremental
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
hold_figures repaired

# Only the new cells move. In three trials that let legalizing move the old
# cells too, a moved flop's SE pin had no access point in detailed routing
# (DRT-1231).
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins were added, resized or moved lose their routes
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}

# Neighbours of the new and moved cells route again too: in the first trial
# the router found no access point on an SE pin beside a new hold buffer
# (DRT-1231), on a net that kept its old route.
set margin [expr {round($::env(ECO_NEIGHBOUR) * [$block getDbUnitsPerMicron])}]
set boxes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
set neighbours 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            incr neighbours
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
            break
        }
    }
}
utl::report "ECO: $neighbours cells beside them"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::report "ECO: $changed cells added, resized or moved; [dict size $touched] nets routed again"
global_route -end_incremental

detailed_route -output_drc $::env(ECO_REPORT) -verbose 1
set fill_cells {}
foreach vt {L R} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement
write_db $::env(ECO_OUTPUT)

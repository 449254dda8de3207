# ============================================================================
# top_vt_eco.tcl  Threshold-voltage swap on the routed unit
# ============================================================================

# The unit's last setup misses are mended by swapping RVT cells on the
# worst paths for their LVT twins, and a clk port register clocked late by
# giving the leaf buffer that clocks it alone its SLVT twin. The flavours of a
# cell share the footprint, pins and layout but for the threshold layer, so
# the placement and every wire stay as routed and only the GDS changes.
# Timing is on sign-off's extraction of the routed unit, in the func mode,
# whose setup paths and clock arrivals are those of capture and mbist too.
#
# ECO_INPUT, ECO_OUTPUT   routed database and the swapped one
# ECO_SPEF_SLOW, ECO_SPEF_FAST   sign-off's extraction of it at SS and FF
# ECO_SDC, ECO_VIEWS      the unit's constraints and the slice's views
# ECO_SETUP_TARGET        setup paths under this slack at SS are swapped (ps)
# ECO_HOLD_FLOOR          worst hold slack at FF that the swaps must keep (ps)
# ECO_PORT_SKEW           clk port registers clocked more than this after
#                         their mean at SS get an SLVT leaf buffer (ps)

set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
source $platform/liberty_suppressions.tcl

# Libraries, slice views and extraction
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach {family date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz \
                SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
            read_liberty -corner $corner $libs/asap7sc7p5t_${family}_${vt}_${process}_nldm_${date}${suffix}
        }
    }
}
read_liberty -corner slow $::env(ECO_VIEWS)/tcu_slice_slow.lib
read_liberty -corner fast $::env(ECO_VIEWS)/tcu_slice_fast.lib
read_db $::env(ECO_INPUT)
# The flow's database holds the LVT and RVT cell libraries only.
set db [ord::get_db]
if {[$db findMaster BUFx12_ASAP7_75t_SL] eq "NULL"} {
    read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
set ::clock_tree_built 1
set ::env(SDC_MODE) func
read_sdc $::env(ECO_SDC)
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set block [ord::get_db_block]

proc eco_slacks {stage} {
    utl::report [format "VT-ECO %s: setup %.2f ps at SS, hold %.2f ps at FF" $stage \
        [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}
eco_slacks before
set hold_before [worst_slack -min -corner fast]

# Swaps, path by path
# Each pass takes the setup paths under the target at SS, worst first, and
# swaps every RVT cell on them that has an LVT twin. Clock cells are LVT
# already, and SLVT cells are left as they are.
set swapped [dict create]
for {set pass 1} {$pass <= 5} {incr pass} {
    set paths [find_timing_paths -path_delay max -corner slow -slack_max $::env(ECO_SETUP_TARGET) \
        -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
    set candidates [dict create]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} {
                continue
            }
            set inst [[sta::sta_to_db_pin $pin] getInst]
            set master [[$inst getMaster] getName]
            if {![string match *_ASAP7_75t_R $master]} {
                continue
            }
            set twin [$db findMaster [string range $master 0 end-1]L]
            if {$twin ne "NULL"} {
                dict set candidates [$inst getName] [list [get_cells -of_objects $pin] $master $twin]
            }
        }
    }
    if {![dict size $candidates]} {
        break
    }
    dict for {name entry} $candidates {
        lassign $entry cell master twin
        replace_cell $cell [lindex [get_lib_cells */[$twin getName]] 0]
        dict set swapped $name $master
    }
    utl::report "VT-ECO pass $pass: [llength $paths] paths under $::env(ECO_SETUP_TARGET) ps, [dict size $candidates] cells swapped to LVT"
}
eco_slacks after

# Port registers clocked late
# Sign-off limits each clk port register's clock arrival to 5% of the period
# from the mean of all of them. A register clocked more than ECO_PORT_SKEW ps
# after that mean at SS has its leaf buffer swapped for the SLVT twin, where
# that buffer clocks late port registers alone, so that no other register's
# clock moves with it. The arrivals are read at the clock pins after the
# setup swaps, from the same search of port paths as in top_eco.tcl.
source [file join [file dirname [info script]] clock_nets.tcl]
proc port_arrivals {} {
    set clk_pins [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
        dict set clk_pins [get_full_name $pin] 1
    }
    set clocks [dict create]
    foreach {side ports end} [list -from [all_inputs -no_clocks] endpoint -to [all_outputs] startpoint] {
        foreach path [find_timing_paths $side $ports -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1] {
            set pin [get_property $path $end]
            if {[$pin is_top_level_port]} {
                continue
            }
            set inst [[sta::sta_to_db_pin $pin] getInst]
            set clock [$inst findITerm CLK]
            if {$clock ne "NULL" && [dict exists $clk_pins [get_full_name [iterm_pin $clock]]]} {
                dict set clocks [$inst getName] $clock
            }
        }
    }
    set arrivals [dict create]
    dict for {name clock} $clocks {
        set arrival [get_property [iterm_pin $clock] arrival_max_rise]
        if {![string is double -strict $arrival]} {
            utl::error FLW 974 "Port register $name has no clock arrival at SS."
        }
        dict set arrivals $name [list $clock $arrival]
    }
    if {![dict size $arrivals]} {
        utl::error FLW 975 "No clk port register found."
    }
    return $arrivals
}
proc arrival_mean {arrivals} {
    set sum 0.0
    dict for {name entry} $arrivals {
        set sum [expr {$sum + [lindex $entry 1]}]
    }
    return [expr {$sum / [dict size $arrivals]}]
}
set arrivals [port_arrivals]
set mean [arrival_mean $arrivals]
utl::report [format "VT-ECO: %d clk port registers, mean clock arrival %.1f ps at SS" [dict size $arrivals] $mean]
set late [dict create]
dict for {name entry} $arrivals {
    if {[lindex $entry 1] - $mean > $::env(ECO_PORT_SKEW)} {
        dict set late $name [lindex $entry 1]
    }
}
set leaf_swaps [dict create]
dict for {name arrival} $late {
    set clock [lindex [dict get $arrivals $name] 0]
    set driver [net_driver [$clock getNet]]
    set offset [format %+.1f [expr {$arrival - $mean}]]
    if {$driver eq "NULL" || ![string match BUF*_ASAP7_75t_L [[[$driver getInst] getMaster] getName]]} {
        utl::warn FLW 976 "Port register $name at $offset ps has no LVT leaf buffer; left as it is."
        continue
    }
    set others 0
    foreach iterm [[$driver getNet] getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $late [[$iterm getInst] getName]]} {
            incr others
        }
    }
    if {$others} {
        utl::warn FLW 977 "Port register $name at $offset ps shares its leaf buffer with $others other clock pins; left as it is."
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set twin [$db findMaster [string range $master 0 end-1]SL]
    if {$twin eq "NULL"} {
        utl::error FLW 978 "$master has no SLVT twin."
    }
    if {![dict exists $leaf_swaps [$inst getName]]} {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$twin getName]] 0]
        dict set leaf_swaps [$inst getName] $master
        dict set swapped [$inst getName] $master
    }
    utl::report "VT-ECO: port register $name at $offset ps, leaf buffer [$inst getName] to [$twin getName]"
}
if {[dict size $leaf_swaps]} {
    set after [port_arrivals]
    set new_mean [arrival_mean $after]
    dict for {name arrival} $late {
        utl::report [format "VT-ECO: port register %s from %+.1f to %+.1f ps after the mean" $name \
            [expr {$arrival - $mean}] [expr {[lindex [dict get $after $name] 1] - $new_mean}]]
    }
}
utl::report "VT-ECO: [dict size $late] clk port registers over $::env(ECO_PORT_SKEW) ps after the mean, [dict size $leaf_swaps] leaf buffers swapped to SLVT"
eco_slacks "after the leaf buffers"

# Hold at FF
# LVT and SLVT cells are faster at FF too. The swaps stand only when the worst hold
# slack stays at or above ECO_HOLD_FLOOR ps or at its old value.
set hold_after [worst_slack -min -corner fast]
if {$hold_after < min($::env(ECO_HOLD_FLOOR), $hold_before)} {
    utl::error FLW 972 [format "Hold at FF fell from %.2f to %.2f ps after the swap." $hold_before $hold_after]
}

# Footprint check
foreach name [dict keys $swapped] {
    set inst [$block findInst $name]
    set old [$db findMaster [dict get $swapped $name]]
    if {[[$inst getMaster] getWidth] != [$old getWidth] || [[$inst getMaster] getHeight] != [$old getHeight]} {
        utl::error FLW 973 "$name changed its footprint in the swap."
    }
}
utl::report "VT-ECO: [dict size $swapped] cells swapped in all: [join [lsort [dict keys $swapped]] {, }]"
write_db $::env(ECO_OUTPUT)

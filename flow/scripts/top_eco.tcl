# ============================================================================
# top_eco.tcl  Repair round on the routed unit
# ============================================================================

# The last slew, setup and hold misses of the routed unit are mended on its
# routed database. The design is timed on its own extraction at SS and FF;
# repair works on the placement estimate, as the flow's stages before routing
# did, so that new and moved cells get parasitics. Untouched nets keep their
# detailed routes, and the router routes only the nets whose pins were added,
# resized or moved.
#
# ECO_INPUT      routed database (6_1_fill.odb)
# ECO_OUTPUT     patched database, written as the next variant's 6_1_fill.odb
# ECO_GUIDES     the flow's global route guides
# ECO_SDC        the unit's constraints (flow mode)
# ECO_VIEWS      folder of the slice's Liberty views
# ECO_REPORT     folder for the router's report and the before and after figures
# ECO_HOLD_MARGIN, ECO_SETUP_MARGIN, ECO_SLEW_MARGIN   repair margins (ps, ps, %)

set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
source $platform/liberty_suppressions.tcl

# Libraries of both corners, the slice by its views
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {LVT RVT} {
        foreach {family date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz \
                SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
            read_liberty -corner $corner $libs/asap7sc7p5t_${family}_${vt}_${process}_nldm_${date}${suffix}
        }
    }
    read_liberty -corner $corner $::env(ECO_VIEWS)/tcu_slice_$corner.lib
}

read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
set ::env(SDC_MODE) flow
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
file mkdir $::env(ECO_REPORT)

# Figures on the extraction of the routed database
proc eco_figures {stage} {
    set spef $::env(ECO_REPORT)/$stage.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    foreach corner {slow fast} {
        puts "ECO $stage $corner"
        report_worst_slack -max -corner $corner -digits 1
        report_worst_slack -min -corner $corner -digits 1
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(ECO_REPORT)/$stage.electrical.rpt
    utl::report "ECO $stage electrical report: $::env(ECO_REPORT)/$stage.electrical.rpt"
}
eco_figures before

# Cells before the round: name, master and location
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair on the placement estimate
remove_fillers
read_guides $::env(ECO_GUIDES)
global_route -start_incremental
estimate_parasitics -placement
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement -verbose

# Nets whose pins were added, resized or moved lose their detailed routes.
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
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::report "ECO: $changed cells added, resized or moved; [dict size $touched] nets routed again"
global_route -end_incremental

# Detailed route of the touched nets, then fill
detailed_route -output_drc $::env(ECO_REPORT)/eco_route_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer M7 -verbose 1
set fill_cells {}
foreach vt {L R} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement
eco_figures after
write_db $::env(ECO_OUTPUT)

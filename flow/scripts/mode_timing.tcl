# ============================================================================
# mode_timing.tcl  Timing of a placed level in one mode
# ============================================================================
# One mode per session, as sign-off times them.

set platform $::env(FLOW_HOME)/platforms/asap7
set odb [expr {[info exists ::env(FLOW_ODB)] ? $::env(FLOW_ODB) : "$::env(FLOW_RESULTS)/3_place.odb"}]
set mode $::env(SDC_MODE)

# Libraries
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach {family date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_${date}${suffix}
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}
foreach lib [split [string trim [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]]] {
    foreach {corner file} [split $lib =] {
        read_liberty -corner $corner $file
    }
}
read_db $odb

# After the clock tree the clocks are propagated and the port budgets count
# from the mean clock arrival.
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(FLOW_SPEF)]} {
    # A global route estimate gives a file for each corner, an extraction one
    # for both
    foreach corner {slow fast} {
        set spef "[file rootname $::env(FLOW_SPEF)]_$corner.spef"
        if {![file exists $spef]} {
            set spef $::env(FLOW_SPEF)
        }
        read_spef -corner $corner $spef
    }
} else {
    estimate_parasitics -placement
}

# Summary
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "MODE %-8s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  setup violators %d  hold violators %d" \
    $mode [expr {min(0, $setup)}] [total_negative_slack -max] [expr {min(0, $hold)}] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
puts [format "MODE %-8s worst setup slack %.1f ps, worst hold slack %.1f ps" $mode $setup $hold]
foreach corner {slow fast} {
    puts [format "CORNER %-8s %-4s worst setup %8.1f ps  TNS %10.1f ps  worst hold %8.1f ps  TNS %10.1f ps" $mode $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# Worst paths
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay max -fields {fanout cap slew} -digits 1 -corner slow
report_checks -path_delay min -digits 1 -corner fast

# Directory lookup cycles
# P4 runs from the SRAM P read to the probe result register, A4 from the SRAM A
# read to the access result register. The worst path out of each SRAM follows.
foreach {name copy result} {P4 u_sram_p rsp_probe_hit A4 u_sram_a rsp_acc_hit} {
    set outputs [get_pins -quiet "${copy}/u_macro/rd_out*"]
    set results [get_cells -quiet "*/${result}*"]
    if {[llength $outputs] && [llength $results]} {
        puts "PATH $name from $copy to $result"
        report_checks -path_delay max -from $outputs -to $results -digits 1 -corner slow -fields {fanout slew}
    }
    if {[llength $outputs]} {
        puts "PATH worst from $copy"
        report_checks -path_delay max -from $outputs -digits 1 -corner slow -fields {fanout slew}
    }
}

# ============================================================================
# unit_views.tcl  Liberty and LEF views of the unit
# ============================================================================
# One session per corner, as for the slice: with several corners loaded,
# write_timing_model gives every view the slow clock-to-output.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set output $::env(VIEW_DIR)

# Libraries of the one corner, slice included
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach {family date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_${date}${suffix}
    }
}
read_liberty $::env(VIEW_SLICE_LIB)

# Routed unit, its clocks and parasitics
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

set_clock_latency -source 0 [all_clocks]
file mkdir $output
write_timing_model -library_name tcu_$corner $output/tcu_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $output/tcu.lef
}

# ============================================================================
# route_parasitics.tcl  SPEF of a routed or globally routed level
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

# Libraries
source $platform/liberty_suppressions.tcl
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {LVT RVT} {
        foreach {family date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_${date}${suffix}
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}
read_db $::env(SPEF_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# Global route estimate, or extraction of the detailed wires
# The guides cannot give parasitics, so the global route is run again with
# the platform's settings. Both corners take the same wire model.
file mkdir [file dirname $::env(SPEF_FILE)]
if {[info exists ::env(SPEF_GLOBAL)] && $::env(SPEF_GLOBAL)} {
    set_global_routing_layer_adjustment M2-M6 0.25
    set_routing_layers -clock M2-M6
    set_routing_layers -signal M2-M6
    global_route
    estimate_parasitics -global_routing -spef_file $::env(SPEF_FILE)
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(SPEF_FILE)
}

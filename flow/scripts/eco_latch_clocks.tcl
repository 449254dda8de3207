# ============================================================================
# eco_latch_clocks.tcl  Lockup latch clocks moved to the register mean
# ============================================================================

# The lockup latches sit on the free clk with the retimed reset, a group that
# the tree builder pads with a delay chain to the gated registers' latency.
# It came out 88 ps after the mean arrival at the port registers, where
# sign-off allows 5% of the period. Each latch is moved to the net of the same tree
# that reaches it nearest to the mean register arrival, and only the touched
# clock nets are routed again.
set platform $::env(FLOW_HOME)/platforms/asap7

# Libraries at SS
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT} {
    foreach {family date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_${date}${suffix}
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
set ::env(SDC_MODE) func
read_sdc $::env(ECO_SDC)
read_spef $::env(ECO_SPEF)
source [file join [file dirname [info script]] latch_clocks.tcl]
set touched [dict create]
set moves [latch_clock_moves touched]

# The guides of the flow's global route stand for the untouched nets.
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -signal M2-M6 -clock M2-M6
read_guides $::env(ECO_GUIDES)
# The moves happen inside the incremental window, so that the router sees
# the touched nets as changed.
global_route -start_incremental
foreach {iterm net} $moves {
    $iterm connect $net
}
dict for {name net} $touched {
    odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORT) -verbose 1
write_db $::env(ECO_OUTPUT)

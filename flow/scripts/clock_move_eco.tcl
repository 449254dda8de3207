# ============================================================================
# clock_move_eco.tcl  Clock pins moved to another leaf net on the routed unit
# ============================================================================

# A clock pin that hangs far out on a leaf net is moved to a leaf net of the
# same tree whose buffer stands beside it, and the two nets are routed again;
# every other wire is kept. No cell is added, removed or moved. It is a trial,
# outside make and CI. Its one run, on the flow's unit of run release_1_2b
# with ECO_MOVES="clkleaf_03041/A clknet_leaf_39_clk_regs" at 4 threads,
# spent 5 min on pin access and read 572 markers at 30% of the router's first
# pass after 34 min; it was stopped there, and where the markers lay was not
# read. The earlier routes of changed nets alone read markers on kept wires
# too (design review rows I23 and I26).
#
# ECO_INPUT      routed database
# ECO_OUTPUT     database written after the route
# ECO_GUIDES     the flow's global route guides
# ECO_MOVES      pairs of a clock input pin (INSTANCE/PIN) and its new net
# ECO_REPORT     folder for the router's report
# ECO_DRT_END_ITER   bound on the router's passes

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
file mkdir $::env(ECO_REPORT)
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] guide_layers.tcl]

# Global routing as in the repair round (top_eco.tcl): M8's values and its
# reduction, then the flow's guides.
set_routing_layers -signal M2-M8 -clock M2-M8
source [file join [file dirname [info script]] top_layer_rc.tcl]
set_global_routing_layer_adjustment M8 0.5
read_guides $::env(ECO_GUIDES)
global_route -start_incremental

set touched [dict create]
foreach {pin name} $::env(ECO_MOVES) {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        utl::error FLW 970 "No instance for clock pin $pin."
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    set to [$block findNet $name]
    if {$iterm eq "NULL" || $to eq "NULL"} {
        utl::error FLW 971 "Clock pin $pin or net $name not found."
    }
    set from [$iterm getNet]
    if {$from eq "NULL" || [$from getSigType] ne "CLOCK" || [$to getSigType] ne "CLOCK"} {
        utl::error FLW 972 "Clock pin $pin: both nets must be clock nets."
    }
    $iterm disconnect
    $iterm connect $to
    dict set touched [$from getName] $from
    dict set touched [$to getName] $to
    lassign [$iterm getAvgXY] found x y
    lassign [[net_driver $to] getAvgXY] found dx dy
    utl::report [format "CLOCK-ECO: %s from %s to %s, %.1f um from its new driver" $pin [$from getName] $name \
        [expr {(abs($x - $dx) + abs($y - $dy)) / double([$block getDbUnitsPerMicron])}]]
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set moved [move_guides_off $block M8 M6]
set_routing_layers -signal M2-M7 -clock M2-M7
utl::report "CLOCK-ECO: [dict size $touched] nets routed again; $moved guides moved from M8 to M6"

set route_args {}
if {[info exists ::env(ECO_DRT_END_ITER)] && $::env(ECO_DRT_END_ITER) ne ""} {
    lappend route_args -droute_end_iter $::env(ECO_DRT_END_ITER)
}
detailed_route -output_drc $::env(ECO_REPORT)/clock_eco_route_drc.rpt -verbose 1 {*}$route_args
check_placement
set left [llength [nets_with_wires_on $block M8]]
utl::report "CLOCK-ECO: $left signal nets with M8 wires after the route"
write_db $::env(ECO_OUTPUT)

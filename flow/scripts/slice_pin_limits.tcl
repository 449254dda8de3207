# ============================================================================
# slice_pin_limits.tcl  Input transitions that the slice is timed with
# ============================================================================
# The slice's own constraints drive each input through a library buffer, and
# its timing holds only for transitions up to the one that buffer gives at
# the pin. The views carry that transition as the pin's max_transition, so
# that the unit's repair and sign-off hold the spine nets to it. The buffer
# model has an ideal input edge, which gave 7.3 ps at FF on the lightest
# pins, below the 8.4 ps that the unit's repair can reach (RSZ-0090), so no
# limit is set below VIEW_LIMIT_FLOOR.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]

source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT} {
    foreach {family date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_${date}${suffix}
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(VIEW_ODB)

set ::env(SDC_MODE) func
set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
set ::clock_tree_built $routed
read_sdc $::env(VIEW_SDC)
if {$routed} {
    read_spef $::env(VIEW_SPEF)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

set floor $::env(VIEW_LIMIT_FLOOR)
set output [open $::env(VIEW_LIMITS) w]
set count 0
set raised 0
foreach port [get_ports -filter "direction == input"] {
    set slew [get_property $port slew_max]
    if {![string is double -strict $slew] || $slew <= 0} {
        utl::error FLW 950 "No transition at input [get_full_name $port]."
    }
    if {$slew < $floor} {
        set slew $floor
        incr raised
    }
    puts $output [format "%s %.2f" [get_full_name $port] [expr {floor($slew * 100.0) / 100.0}]]
    incr count
}
close $output
utl::report "Input transitions of $count pins at $corner written to $::env(VIEW_LIMITS), $raised raised to $floor ps"

# ============================================================================
# slice_pins.tcl  Slice signal pins on the north edge
# ============================================================================

# The north edge faces the spine in both slice rows. Probe pins take its west
# third above SRAM P, access pins its east third above SRAM A, and the shared
# controls, clock, MBIST and scan pins the middle. The pin placer orders each
# group from the global placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set third [expr {$width / 3.0}]

proc edge_span {from to} {
    return [format "top:%.2f-%.2f" $from $to]
}

set probe_pins [list]
set access_pins [list]
set shared_pins [list]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$term getName]
    if {[string match req_probe_* $name] || [string match rsp_probe_* $name]} {
        lappend probe_pins $name
    } elseif {[string match req_acc_* $name] || [string match rsp_acc_* $name]} {
        lappend access_pins $name
    } else {
        lappend shared_pins $name
    }
}

set_io_pin_constraint -pin_names $probe_pins -region [edge_span 1.0 $third]
set_io_pin_constraint -pin_names $access_pins -region [edge_span [expr {2 * $third}] [expr {$width - 1.0}]]
set_io_pin_constraint -pin_names $shared_pins -region [edge_span $third [expr {2 * $third}]]

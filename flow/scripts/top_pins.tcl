# ============================================================================
# top_pins.tcl  Unit pins by edge
# ============================================================================

# The probe port faces the L2 on the north edge and the core ports face the
# core on the south edge, both on M7, the one layer the top routes over the
# slices. Clock and reset enter at the centre of the south edge. APB, TAP and
# scan pins take the west edge, whose channel leads to the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set centre [expr {double([[$block getDieArea] dx]) / $dbu / 2.0}]

set north [list]
set south [list]
set west [list]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$term getName]
    if {[string match probe_* $name]} {
        lappend north $name
    } elseif {[regexp {^(access[01]_|txn_|abort_)} $name]} {
        lappend south $name
    } elseif {$name ni {clk rst_n}} {
        lappend west $name
    }
}

set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names {clk rst_n} \
    -region [format "bottom:%.2f-%.2f" [expr {$centre - 4.0}] [expr {$centre + 4.0}]]
set_io_pin_constraint -pin_names $west -region left:*

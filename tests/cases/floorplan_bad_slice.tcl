# ============================================================================
# floorplan_bad_slice.tcl  Placed slice with a turned SRAM and a moved pin
# ============================================================================
# Writes a copy of a placed slice in which SRAM A faces the die edge and rst_n
# sits on the south edge. check_floorplan.py must fail it on exactly the
# checks "u_sram_a orientation" and "signal pin side".

read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# SRAM A turned to face east
foreach inst [$block getInsts] {
    if {[string match *u_sram_a* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set location [$inst getLocation]
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setLocation {*}$location
        $inst setPlacementStatus FIRM
    }
}

# rst_n moved to the south edge
place_pin -pin_name rst_n -layer M5 -location {50.0 0.0} -force_to_die_boundary

write_db $::env(BAD_ODB)

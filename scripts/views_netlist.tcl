# ============================================================================
# views_netlist.tcl  Hand-off netlists of one routed level
# ============================================================================

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# Physical-only masters
# Fill, tap, decap and endcap cells are the masters without a signal pin.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set signals 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        lappend physical $master
    }
}
puts "VIEWS physical-only masters: [expr {[llength $physical] ? $physical : {none}}]"

# Logical and physical netlists
write_verilog -remove_cells $physical $::env(VIEWS_LOGICAL)
write_verilog -include_pwr_gnd $::env(VIEWS_PHYSICAL)

# ============================================================================
# top_pins.tcl  Unit pins by edge
# ============================================================================

# The north and south pins are placed in bands after the power grid
# (top_port_pins.tcl), and their nets get the wide M7 rule from here on. APB,
# TAP and scan pins take the west edge, whose channel leads to the spine.
source [file join [file dirname [info script]] port_nets.tcl]
assign_port_rule

set west [list]
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [port_edge [$term getName]] eq ""} {
        lappend west [$term getName]
    }
}
set_io_pin_constraint -pin_names $west -region left:*

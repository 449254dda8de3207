# ============================================================================
# drt_settings.tcl  Port-net guides before the unit's detailed routing
# ============================================================================
# Each north and south port net is routed down its pin's M7 column to its
# cell (port_access.tcl). The stage's database keeps global routing's guides,
# so the detailed route can start again from it.

if {[info exists ::env(PORT_PIN_ACCESS)] && $::env(PORT_PIN_ACCESS)} {
    source [file join [file dirname [info script]] port_nets.tcl]
    source [file join [file dirname [info script]] port_access.tcl]
    port_straight_guides
}

# ============================================================================
# scan_enable_slices.tcl  The slices' scan_en pins on a net of their own
# ============================================================================

# Placement buffered scan_en as one chain of about twenty buffers past the
# top's 1,500 scan flops, and the slices, at its far end, took it 3 ns after
# the port, against a shift budget that leaves them about 2.9 ns in all for
# the wire and their own 1.6 ns enable tree. A buffer next to the port now
# drives the eight slice pins alone, and repair_design buffers that net.

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set port [$block findBTerm scan_en]
if {$port eq "NULL"} {
    utl::error FLW 944 "No scan_en port."
}
set source [$port getNet]
if {![llength [get_lib_cells -quiet */$::env(SCAN_EN_SLICE_BUFFER)]]} {
    utl::error FLW 945 "No cell $::env(SCAN_EN_SLICE_BUFFER)."
}
set box [[lindex [$port getBPins] 0] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 + 2.0 * $micron}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0}]

# The slice pins move onto the port's own net, and a buffer at the port takes
# them over. insert_buffer keeps the timer and the database in step.
set pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tcu_slice"} {
        continue
    }
    set pin [get_pins "[$inst getName]/scan_en"]
    disconnect_pin [get_nets -of_objects $pin] $pin
    connect_pin [$source getName] $pin
    lappend pins $pin
}
set count [llength $pins]
if {$count} {
    estimate_parasitics -placement
    insert_buffer -buffer_cell $::env(SCAN_EN_SLICE_BUFFER) -load_pins $pins \
        -location [list [expr {$x / $micron}] [expr {$y / $micron}]] \
        -buffer_name scan_en_slices_buffer -net_name scan_en_slices
}
if {$count != 8} {
    utl::error FLW 946 "scan_en moved on $count slices, expected 8."
}
utl::report "scan_en of the $count slices on net scan_en_slices from the port"

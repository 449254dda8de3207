# ============================================================================
# vt_recovery_apply.tcl  LVT cells to their RVT twins on a copy
# ============================================================================

# The two flavours of a cell share footprint, pins and layout but for the
# threshold layers, so no cell moves and no wire changes.
read_db $::env(ECO_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

set handle [open $::env(ECO_SWAPS)]
set names [split [string trim [read $handle]] \n]
close $handle

set swapped 0
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 983 "Swap list names $name, which the database does not hold."
    }
    set old [$inst getMaster]
    set old_name [$old getName]
    if {![string match *_ASAP7_75t_L $old_name]} {
        utl::error FLW 984 "$name is $old_name, not an LVT cell."
    }
    set new [$db findMaster [string range $old_name 0 end-1]R]
    if {$new eq "NULL"} {
        utl::error FLW 985 "$old_name has no RVT twin in the database."
    }
    if {[$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
        utl::error FLW 986 "$old_name and its twin differ in footprint."
    }
    set location [$inst getLocation]
    $inst swapMaster $new
    if {[$inst getLocation] ne $location} {
        utl::error FLW 987 "$name moved in the swap."
    }
    incr swapped
}

utl::report "VT-RECOVERY applied: $swapped cells take RVT"
write_db $::env(ECO_OUTPUT)

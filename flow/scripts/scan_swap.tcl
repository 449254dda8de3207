# ============================================================================
# scan_swap.tcl  Plain flops replaced by their scan twins
# ============================================================================

# Every rising-edge flop DFFHQNxN clocked from a port in SCAN_CLOCKS becomes
# SDFHxN, which has the same D, CLK and QN pins plus SI and SE. odb cannot
# swap masters with more pins, so each flop is rebuilt under its own name on
# its own nets. SE takes scan_en, and SI is left open until the chains are
# stitched after global placement. Flops that match SCAN_EXCLUDE (glob
# patterns on instance names) stay plain, and so do flops of other clocks,
# such as the TAP's.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
set clocks $::env(SCAN_CLOCKS)
source [file join [file dirname [info script]] clock_source.tcl]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $excluded {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip || [clock_source [[$inst findITerm CLK] getNet]] ni $clocks} {
        incr kept
        continue
    }

    # Nets of the plain flop
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    # Scan twin on the same nets
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}

utl::report "Scan swap: $swapped flops replaced by SDFH, $kept kept plain"

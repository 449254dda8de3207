# ============================================================================
# flat_timing.tcl  Unit timed flat across the slice boundary
# ============================================================================
# Run by openroad with FLAT_ODB set, it writes the netlist and the parasitics
# of one level. Run by sta, it times the unit flat, or the slice alone for
# comparison, in one mode at one corner. The clock and power scripts source
# it to load the flat unit.

set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

proc need_file {path} {
    if {![file exists $path] || [file size $path] == 0} {
        puts "FAIL missing $path"
        exit 1
    }
    return $path
}

# Slice copy that holds an instance or pin, or top
proc place_of {name} {
    if {[regexp {^(g_slice\\?\[\d+\\?\]\.u_slice)/} $name -> copy]} {
        return $copy
    }
    return top
}

proc kit_libraries {process} {
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach {family date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
            lappend files $::platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_${date}${suffix}
        }
    }
    lappend files $::platform/lib/NLDM/fakeram_256x128.lib
    return $files
}

# ----------------------------------------------------------------------------
# Netlist and parasitics of one level
# ----------------------------------------------------------------------------
# A routed database is extracted with the platform's rules. A placed one gets
# the placement estimate, which the report names as such.
if {[info exists ::env(FLAT_ODB)]} {
    source $platform/liberty_suppressions.tcl
    foreach file [kit_libraries TT] {
        read_liberty [need_file $file]
    }
    if {[info exists ::env(FLAT_EXTRA_LIB)] && $::env(FLAT_EXTRA_LIB) ne ""} {
        read_liberty [need_file $::env(FLAT_EXTRA_LIB)]
    }
    read_db [need_file $::env(FLAT_ODB)]

    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach term [$master getMTerms] {
                if {[$term getSigType] in {SIGNAL CLOCK}} {
                    incr signals
                }
            }
            if {$signals == 0} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(FLAT_NETLIST)

    source $platform/setRC.tcl
    if {$::env(FLAT_EXTRACT)} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $::env(FLAT_SPEF)
    } else {
        estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
    }
    puts "VIEWS [file tail $::env(FLAT_ODB)] netlist $::env(FLAT_NETLIST) parasitics $::env(FLAT_SPEF)\
          [expr {$::env(FLAT_EXTRACT) ? "extracted" : "placement estimate"}]"
    exit 0
}

# ----------------------------------------------------------------------------
# Design of one corner
# ----------------------------------------------------------------------------
set level $::env(FLAT_LEVEL)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]
set slice_netlist [need_file $::env(FLAT_SLICE_NETLIST)]
set slice_spef [need_file $::env(FLAT_SLICE_SPEF)]
if {$level eq "unit"} {
    set top_netlist [need_file $::env(FLAT_TOP_NETLIST)]
    set top_spef [need_file $::env(FLAT_TOP_SPEF)]
    set sdc constraints/tcu_$mode.sdc
} else {
    set sdc constraints/tcu_slice_$mode.sdc
}
if {[info exists ::env(FLAT_SDC)]} {
    set sdc $::env(FLAT_SDC)
}
need_file $sdc

if {[info commands suppress_message] ne ""} {
    source $platform/liberty_suppressions.tcl
}
foreach file [kit_libraries $process] {
    read_liberty [need_file $file]
}
read_verilog $slice_netlist
if {$level eq "unit"} {
    read_verilog $top_netlist
    link_design tcu
} else {
    link_design tcu_slice
}

# Parasitics
# Each copy of the slice takes the slice's own SPEF under its instance path.
set copies {}
if {$level eq "unit"} {
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq "tcu_slice"} {
            lappend copies [get_full_name $cell]
        }
    }
    if {[llength $copies] != 8} {
        puts "FAIL [llength $copies] tcu_slice instances linked, expected 8"
        exit 1
    }
    read_spef $top_spef
    foreach copy $copies {
        read_spef -path $copy $slice_spef
    }
} else {
    read_spef $slice_spef
}

# ----------------------------------------------------------------------------
# Port budget reference
# ----------------------------------------------------------------------------
# Sign-off times each level alone, with the slices and SRAMs as macros, and
# its at_mean_arrival skips macros, so port budgets count from the mean over
# the level's own registers. Flat, the registers of the slice copies would
# join that mean and move it early. Once the constraints have sourced
# sign-off's sdc.tcl, at_mean_arrival is therefore replaced by one that
# averages the same registers as sign-off. Constraints that set
# reference_registers to all get the mean of every register, which only the
# test's bad input does.
set reference_registers own

set memories {}
foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_memory]} {
        lappend memories [get_name $cell]
    }
}

# Register of the level itself, outside the slice copies and not an SRAM
proc own_register {pin} {
    return [expr {[place_of [get_full_name $pin]] eq "top" && [[[$pin instance] cell] name] ni $::memories}]
}

# Sign-off's measure of every register, cut down to the level's own
proc flat_at_mean_arrival {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        return [list -clock $name]
    }
    set corner [lindex [dict keys $means] 0]
    set times {}
    dict for {pin corners} $pins {
        if {$::reference_registers eq "all" || [own_register $pin]} {
            dict set times $pin [dict get $corners $corner]
        }
    }
    if {![dict size $times]} {
        error "flat_at_mean_arrival: no register of $name in the level itself"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]

    set ranked {}
    dict for {pin time} $times {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $rising $name $corner]} {
            lappend ranked [list [expr {abs([dict get $rising $name $corner] - $mean)}] [get_full_name $pin] $pin]
        }
    }
    if {![llength $ranked]} {
        error "flat_at_mean_arrival: $name reaches every register inverted"
    }
    return [list -clock $name -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]]
}

# Trace on source, after sign-off's sdc.tcl
proc take_reference {command code result operation} {
    if {[info commands ::clock_arrival::measure] ne ""} {
        proc ::at_mean_arrival {clock} {
            return [flat_at_mean_arrival $clock]
        }
    }
}

# Constraints
# The unit's constraints see no SRAM, so the slice's 10% derate on the
# typical-only macro is repeated here for the flat copies.
if {[info exists ::env(FLAT_CLOCK_TREE)] && $::env(FLAT_CLOCK_TREE)} {
    set ::clock_tree_built 1
}
trace add execution source leave take_reference
read_sdc $sdc
trace remove execution source leave take_reference
if {$level eq "unit"} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
}

# ----------------------------------------------------------------------------
# Parasitic annotation
# ----------------------------------------------------------------------------
# A driver with no load, such as an unused flop output or an unused input
# port, has no wire and so no parasitics, and is left out of the count.
proc has_loads {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
        if {[get_ports -quiet $name] eq ""} {
            return 1
        }
    }
    if {$net eq ""} {
        return 0
    }
    set others [llength [get_pins -quiet -of_objects $net]]
    incr others [llength [get_ports -quiet -of_objects $net]]
    return [expr {$others > 1}]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts $annotation
    fail "parasitic annotation report not parsed"
    exit 1
}
set unannotated {}
set unloaded 0
set section none
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
        set section whole
    } elseif {[regexp {^Found \d+ partially} $line]} {
        set section partial
    } elseif {$section eq "whole" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
        if {[has_loads $name]} {
            lappend unannotated $name
        } else {
            incr unloaded
        }
    }
}
set missing [llength $unannotated]
puts "PARASITICS level=$level mode=$mode corner=$corner unannotated=$missing partial=$partial unloaded=$unloaded"
if {$missing != 0 || $partial != 0} {
    fail "$missing nets without parasitics and $partial partly annotated, e.g. [lrange $unannotated 0 4]"
}

# The clock and power scripts take the design from here.
if {[info exists flat_load_only] && $flat_load_only} {
    return
}

# ----------------------------------------------------------------------------
# Reference check
# ----------------------------------------------------------------------------
# The reference pins are read back from the constraints that the timer holds.
# Each clock's pin must be the register nearest the mean of the level's own
# registers, the one that sign-off takes. The 0.01 ps allows for the order in
# which the mean is summed.
proc ps {seconds {digits 1}} {
    return [format %.${digits}f [expr {$seconds * 1e12}]]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc rising_latency {pin clock} {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [expr {[dict exists $rising $clock] ? [lindex [dict values [dict get $rising $clock]] 0] : ""}]
}

set channel [file tempfile written_sdc]
close $channel
write_sdc -no_timestamp $written_sdc
set channel [open $written_sdc]
set written [read $channel]
close $channel
file delete $written_sdc

set references {}
foreach line [split $written \n] {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} \
             $line -> name pin]} {
        dict set references $name $pin 1
    }
}

if {![dict size $references] && [info exists ::clock_tree_built]} {
    fail "no port budget counts from a reference pin"
}
if {[dict size $references] && [info commands ::clock_arrival::latencies] eq ""} {
    fail "reference pins set without sign-off's sdc.tcl, so they cannot be checked"
    set references {}
}
set latencies [expr {[dict size $references] ? [::clock_arrival::latencies] : {}}]
dict for {name pins} $references {
    if {[dict size $pins] != 1} {
        fail "port budgets of $name count from [dict size $pins] reference pins"
        continue
    }
    set pin_name [lindex [dict keys $pins] 0]
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || ![dict exists $latencies $name]} {
        fail "reference pin $pin_name of $name not found among its registers"
        continue
    }

    set every {}
    set own {}
    dict for {register corners} [dict get $latencies $name] {
        set time [lindex [dict values $corners] 0]
        lappend every $time
        if {[own_register $register]} {
            dict set own $register $time
        }
    }
    if {![dict size $own]} {
        fail "no register of $name in the level itself"
        continue
    }
    set own_mean [mean [dict values $own]]
    set nearest 1.0
    foreach register [dict keys $own] {
        set time [rising_latency $register $name]
        if {$time ne ""} {
            set nearest [expr {min($nearest, abs($time - $own_mean))}]
        }
    }
    set pin_time [rising_latency $pin $name]
    if {$pin_time eq ""} {
        fail "reference pin $pin_name of $name has no rising clock"
        continue
    }
    puts "REFERENCE level=$level mode=$mode corner=$corner clock=$name pin=$pin_name pin_ps=[ps $pin_time]\
          registers=[dict size $own] mean_ps=[ps $own_mean] all_registers=[llength $every] all_mean_ps=[ps [mean $every]]"
    if {abs($pin_time - $own_mean) > $nearest + 0.01e-12} {
        fail "reference of $name at [ps $pin_time] ps lies [ps [expr {$pin_time - $own_mean}] 3] ps from the mean of\
              the level's own [dict size $own] registers, the nearest of them [ps $nearest 3] ps"
    }
}

# ----------------------------------------------------------------------------
# Endpoints by place
# ----------------------------------------------------------------------------
# Every endpoint's worst path is classed by where it starts and ends: inside
# one slice copy, from outside into a copy, out of a copy to the top, or in
# the top alone. Alone, the slice has internal, input and output paths.
proc path_class {level start end} {
    if {$level eq "slice"} {
        set start_port [expr {[string first / $start] < 0}]
        set end_port [expr {[string first / $end] < 0}]
        return [expr {$start_port ? "input" : ($end_port ? "output" : "internal")}]
    }
    set from [place_of $start]
    set to [place_of $end]
    if {$to ne "top"} {
        return [expr {$from eq $to ? "slice_internal" : "into_slices"}]
    }
    return [expr {$from ne "top" ? "out_of_slices" : "top"}]
}

set infinity 1e29
sta::worst_slack_cmd max
set worst [dict create]
foreach pin [sta::endpoints] {
    set vertex [lindex [$pin vertices] 0]
    set end [get_full_name $pin]
    foreach side {max min} {
        set path [sta::vertex_worst_slack_path $vertex $side]
        if {$path eq "NULL" || $path eq ""} continue
        set slack [$path slack]
        if {abs($slack) > $infinity} continue
        set start [get_full_name [[$path start_path] pin]]
        set class [path_class $level $start $end]
        set key [list $class $side]
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack $start $end]
        }
        dict incr worst [list $class $side count] [expr {$slack < 0}]
    }
}

# Unconstrained endpoints
# check_setup counts register inputs and outputs without a check. Any other
# line it prints is unexpected and fails the session.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set unconstrained 0
set names {}
foreach line [split $report \n] {
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} {
        set unconstrained $count
    } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
        lappend names $name
    } elseif {[string trim $line] ne ""} {
        fail "check_setup line not parsed: $line"
    }
}
puts "CONSTRAINED level=$level mode=$mode corner=$corner endpoints=[llength [sta::endpoints]] unconstrained=$unconstrained"
if {$unconstrained} {
    fail "$unconstrained unconstrained endpoints, e.g. [lrange $names 0 4]"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# A later find_timing_paths frees the path ends of the earlier one, so each
# is read at once.
foreach side {max min} {
    set path_end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$path_end eq ""} {
        fail "no constrained $side path found"
        exit 1
    }
    set ends($side) [list [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
puts [format "TIMING level=%s mode=%s corner=%s setup_wns_ps=%s setup_tns_ps=%s hold_wns_ps=%s hold_tns_ps=%s\
 setup_from=%s setup_to=%s hold_from=%s hold_to=%s" $level $mode $corner \
    [ps [expr {min(0, [sta::worst_slack_cmd max])}]] [ps [sta::total_negative_slack_cmd max]] \
    [ps [expr {min(0, [sta::worst_slack_cmd min])}]] [ps [sta::total_negative_slack_cmd min]] \
    {*}$ends(max) {*}$ends(min)]

set classes [expr {$level eq "unit" ? {slice_internal into_slices out_of_slices top} : {internal input output}}]
foreach class $classes {
    foreach side {max min} {
        set check [dict get {max setup min hold} $side]
        if {![dict exists $worst [list $class $side]]} {
            puts "CLASS level=$level mode=$mode corner=$corner class=$class check=$check paths=0"
            continue
        }
        lassign [dict get $worst [list $class $side]] slack start end
        puts "CLASS level=$level mode=$mode corner=$corner class=$class check=$check worst_ps=[ps $slack]\
              violators=[dict get $worst [list $class $side count]] from=$start to=$end"
    }
}

# Worst paths in full
report_checks -path_delay max -digits 1 -fields {slew cap fanout}
report_checks -path_delay min -digits 1 -fields {slew cap fanout}

# Verdict of the session
# The slice alone is only the reference here, as its own sign-off judges it.
foreach side {max min} {
    set slack [sta::worst_slack_cmd $side]
    if {$level eq "unit" && $slack < 0} {
        fail "[dict get {max setup min hold} $side] slack [ps $slack] ps in $level $mode $corner"
    }
}
puts [expr {$failures ? "FLAT FAIL $level $mode $corner" : "FLAT PASS $level $mode $corner"}]
exit [expr {$failures ? 1 : 0}]

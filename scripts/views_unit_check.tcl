# ============================================================================
# views_unit_check.tcl  Unit LEF and Liberty read back in a wrapper
# ============================================================================

set corner $::env(VIEWS_CORNER)
set item "unit $corner"
set failures 0

proc fail {text} {
    puts "FAIL $::item: $text"
    incr ::failures
}

# Views under a wrapper
# A view that does not load ends the session, since nothing after it can run.
set loads [list \
    read_lef     $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    read_lef     $::env(VIEWS_LEF) \
    read_liberty $::env(VIEWS_LIB) \
    read_verilog $::env(VIEWS_WRAPPER)]
foreach {command path} $loads {
    if {[catch {$command $path} error]} {
        fail "$command [file tail $path]: $error"
        exit 1
    }
}
if {[catch {link_design tcu_wrapper} error]} {
    fail "link_design: $error"
    exit 1
}
set library [get_name [lindex [get_libs *] end]]

# Port directions
# The wrapper's ports are the netlist's, bit by bit.
set master [[ord::get_db] findMaster tcu]
set netlist {}
foreach port [get_ports *] {
    dict set netlist [get_full_name $port] [get_property $port direction]
}
set lef {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        dict set lef [$mterm getName] [string tolower [$mterm getIoType]]
    }
}
set liberty {}
set buses {}
foreach pin [get_lib_pins $library/tcu/*] {
    set name [get_full_name $pin]
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
        dict set buses $bus 1
    }
    dict set liberty $name [get_property $pin direction]
}
set liberty [dict filter $liberty script {name direction} {expr {![dict exists $buses $name]}}]

dict for {name direction} $netlist {
    foreach {view pins} [list LEF $lef Liberty $liberty] {
        if {![dict exists $pins $name]} {
            fail "port $name missing from the $view"
        } elseif {[dict get $pins $name] ne $direction} {
            fail "port $name is $direction in the netlist and [dict get $pins $name] in the $view"
        }
    }
}
foreach {view pins} [list LEF $lef Liberty $liberty] {
    foreach name [dict keys $pins] {
        if {![dict exists $netlist $name]} {
            fail "$view pin $name is no port of the netlist"
        }
    }
}

# Timing at the corner
read_sdc $::env(VIEWS_SDC)
report_checks -path_delay max -fields {slew cap input_pins} -digits 1
report_checks -path_delay min -fields {slew cap input_pins} -digits 1
foreach side {max min} {
    set paths [find_timing_paths -path_delay $side]
    if {![llength $paths]} {
        fail "no $side path"
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        fail "$side path slack $slack is not finite"
    }
    dict set worst $side "[get_full_name [get_property $path startpoint]] [format %.1f $slack] ps"
}

if {$failures} {
    exit 1
}
puts "PASS $item: [dict size $netlist] ports alike in netlist, LEF and Liberty ($library),\
      worst setup from [dict get $worst max], hold from [dict get $worst min]"

# ============================================================================
# port_net_slew.tcl  Slew on the unit's north and south port nets at SS
# ============================================================================
# Run as: PORT_ODB=routed.odb PORT_SPEF=SS.spef PORT_SLICE_LIB=slice_slow.lib
#         openroad -no_init -threads 1 -exit scripts/port_net_slew.tcl
#
# Sign-off's slew check judges every pin against its limit and reports the
# worst pin of the design. This report gives the figure of the core-facing
# port nets alone (the probe, access, transaction and abort ports of the north
# and south edges, specification section 8.2): the worst slew at the first-cell
# pins of the input ports and at the drivers of the output ports, per port
# group, with the margin to the specification's 320 ps data slew limit. It
# reads the routed database with sign-off's SS extraction, in func mode with
# the SS libraries and the slice's SS view.
#
# It is a measurement, not a check: it has no pass or fail on the slew.
# It stops with an error when it cannot measure: a missing input, a port
# group with no port, a port net without parasitics in the SPEF, or a port net
# without a first-cell pin or a driver.

foreach name {FLOW_HOME PORT_ODB PORT_SPEF PORT_SLICE_LIB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "PORTSLEW ERROR: $name is not set"
        exit 1
    }
}
foreach name {PORT_ODB PORT_SPEF PORT_SLICE_LIB} {
    if {![file readable $::env($name)]} {
        puts "PORTSLEW ERROR: $name $::env($name) cannot be read"
        exit 1
    }
}

set platform $::env(FLOW_HOME)/platforms/asap7
set limit 320.0

# Libraries of the slow corner, SRAM and slice views included
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach {family date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_${date}${suffix}
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(PORT_SLICE_LIB)

# Routed unit in func mode, the constraints' derates included
read_db $::env(PORT_ODB)
set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints tcu.sdc]
read_spef $::env(PORT_SPEF)

# Port nets without parasitics would read an ideal slew.
set groups {probe probe_* access0 access0_* access1 access1_* txn txn_* abort abort_*}
set ports {}
foreach {group pattern} $groups {
    set found [get_ports -quiet $pattern]
    if {[llength $found] == 0} {
        puts "PORTSLEW ERROR: no port matches $pattern"
        exit 1
    }
    lappend ports {*}$found
}
set port_nets [dict create]
foreach port $ports {
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq ""} {
        puts "PORTSLEW ERROR: port [get_full_name $port] has no net"
        exit 1
    }
    dict set port_nets [get_full_name $net] 1
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation]} {
    puts $annotation
    puts "PORTSLEW ERROR: parasitic annotation report not parsed"
    exit 1
}
# Each listed driver is a port or a pin; its net is a port net or not.
set missing {}
set listed 0
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
        continue
    }
    incr listed
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set net [get_nets -quiet $name]
    }
    # A listed pin with no net (an unconnected output) has no port net.
    if {[llength $net] == 1 && $net ne "NULL" && [dict exists $port_nets [get_full_name $net]]} {
        lappend missing [get_full_name $net]
    }
}
puts "PORTSLEW parasitics: [dict size $port_nets] port nets, [llength $missing] of them listed as unannotated or partly annotated ($listed drivers listed in the design)"
if {[llength $missing] > 0} {
    puts "PORTSLEW ERROR: [llength $missing] port nets without full parasitics in $::env(PORT_SPEF), e.g. [lrange $missing 0 4]"
    exit 1
}

# Worst slew per group and direction
proc worst_pin {pins} {
    set worst -1.0
    set where ""
    foreach pin $pins {
        set slew [expr {[get_property $pin slew_max] * 1.0}]
        if {$slew > $worst} {
            set worst $slew
            set where [get_full_name $pin]
        }
    }
    return [list $worst $where]
}

set all_in {}
set all_out {}
puts [format "PORTSLEW %-8s %-6s %5s %5s %10s %10s  %s" group side ports pins "worst ps" "margin ps" "pin (port)"]
foreach {group pattern} $groups {
    foreach direction {input output} {
        set pins {}
        set names {}
        set count 0
        foreach port [get_ports $pattern] {
            if {[get_property $port direction] ne $direction} {
                continue
            }
            incr count
            set net [get_nets [get_full_name $port]]
            # An input's loads are the first cells; an output's driver is the
            # buffer that drives the port.
            set want [expr {$direction eq "input" ? "input" : "output"}]
            set found [get_pins -quiet -of_objects $net -filter "direction == $want"]
            if {[llength $found] == 0} {
                puts "PORTSLEW ERROR: port net [get_full_name $port] has no $want pin"
                exit 1
            }
            foreach pin $found {
                lappend pins $pin
                lappend names "[get_full_name $pin] ([get_full_name $port])"
            }
        }
        if {$count == 0} {
            continue
        }
        lassign [worst_pin $pins] worst where
        set index [lsearch -exact [lmap pin $pins {get_full_name $pin}] $where]
        set label [lindex $names $index]
        set side [expr {$direction eq "input" ? "first" : "driver"}]
        puts [format "PORTSLEW %-8s %-6s %5d %5d %10.1f %10.1f  %s" $group $side $count [llength $pins] \
                  $worst [expr {$limit - $worst}] $label]
        if {$direction eq "input"} {
            lappend all_in {*}$pins
        } else {
            lappend all_out {*}$pins
        }
    }
}
# The transition at the input ports themselves comes from the constraints'
# driving cell into the net's load, before the wire's resistance.
set port_worst -1.0
set port_where ""
foreach port $ports {
    if {[get_property $port direction] ne "input"} {
        continue
    }
    set slew [expr {[get_property $port slew_max] * 1.0}]
    if {$slew > $port_worst} {
        set port_worst $slew
        set port_where [get_full_name $port]
    }
}
puts [format "PORTSLEW input ports: worst %.1f ps at the port %s, from the driving cell before the wire" $port_worst $port_where]
lassign [worst_pin $all_in] worst_in where_in
lassign [worst_pin $all_out] worst_out where_out
puts [format "PORTSLEW inputs: %d first-cell pins, worst %.1f ps at %s, margin %.1f ps to %.0f ps" \
          [llength $all_in] $worst_in $where_in [expr {$limit - $worst_in}] $limit]
puts [format "PORTSLEW outputs: %d driver pins, worst %.1f ps at %s, margin %.1f ps to %.0f ps" \
          [llength $all_out] $worst_out $where_out [expr {$limit - $worst_out}] $limit]

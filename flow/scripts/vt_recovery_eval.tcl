# ============================================================================
# vt_recovery_eval.tcl  One mode and corner of the leakage swap
# ============================================================================

# Times a routed level with a list of LVT cells swapped for their RVT twins,
# in one mode at one corner, on sign-off's extraction of the release
# database. The swap moves no cell and no wire, so that extraction stays
# valid. The session writes what vt_recovery.py judges the swaps by: the
# class and setup slack of every cell, the hold endpoints near their floor,
# and the pins over their slew or capacitance limit.
set platform $::env(FLOW_HOME)/platforms/asap7
set process $::env(ECO_CORNER)
set role [dict get {SS slow TT typical FF fast} $process]
set mode $::env(ECO_MODE)

# Libraries of the one corner
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach {family date suffix} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz \
            SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_${date}${suffix}
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
if {$::env(ECO_VIEWS) ne ""} {
    read_liberty $::env(ECO_VIEWS)/tcu_slice_$role.lib
}
read_db $::env(ECO_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# Swaps under test
set swaps {}
set handle [open $::env(ECO_SWAPS)]
foreach name [split [read $handle] \n] {
    if {$name ne ""} {
        lappend swaps $name
    }
}
close $handle
foreach name $swaps {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 981 "Swap list names $name, which the database does not hold."
    }
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $master]} {
        utl::error FLW 982 "$name is $master, not an LVT cell."
    }
    replace_cell $name [string range $master 0 end-1]R
}

# Mode constraints on the extraction, in sign-off's order
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $process
set ::env(SIGNOFF_ROLE) $role
read_sdc $::env(ECO_SDC)
set output [open $::env(ECO_OUT) w]
puts $output [format "worst\t%s\t%s\t%.3f\t%.3f" $mode $process [worst_slack -max] [worst_slack -min]]

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------
# Clock-tree cells, clock gates and lockup latches keep their cells, so the
# tree's insertion delays stay as built. A macro or a cell without signal
# pins has no twin to take.
proc signal_terms {master} {
    set count 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {SIGNAL CLOCK}} {
            incr count
        }
    }
    return $count
}

proc sequential {master} {
    return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

set port_cone [dict create]
if {$::env(ECO_PORT_CONES)} {
    # Cells between a slice pin and its first or last registers, the
    # registers included. The slice's own budgets assume earlier arrivals than
    # the unit gives, so these keep their cells. Clock pins, scan and test
    # ports are left out of the walk: scan is timed only in shift at 100 MHz,
    # and test_mode is held by case analysis in every mode.
    set skip_ports {clk scan_en test_mode scan_in*}
    set pending {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set skip 0
        foreach pattern $skip_ports {
            if {[string match $pattern $name]} {
                set skip 1
            }
        }
        if {!$skip && [$bterm getNet] ne "NULL"} {
            lappend pending [list [$bterm getIoType] [$bterm getNet]]
        }
    }
    set seen [dict create]
    while {[llength $pending]} {
        lassign [lindex $pending end] direction net
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen $direction,[$net getName]]} {
            continue
        }
        dict set seen $direction,[$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {$direction eq "INPUT" && [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                dict set port_cone [$inst getName] 1
                if {![sequential $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend pending [list INPUT [$out getNet]]
                        }
                    }
                }
            } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
                dict set port_cone [$inst getName] 1
                if {![sequential $master]} {
                    foreach in [$inst getITerms] {
                        if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
                            lappend pending [list OUTPUT [$in getNet]]
                        }
                    }
                }
            }
        }
    }
}

# Cells that drive a hardened slice's pins (the unit only) keep their cells:
# those pins' limits are the views' floors, with no room for a slower edge.
set macro_drivers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tcu_slice"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                dict set macro_drivers [[$driver getInst] getName] 1
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Cells with their class and setup slack through them
# ----------------------------------------------------------------------------
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
}
# Setup is judged at SS alone, so the other corners skip the cells.
set infinite 1e30
foreach inst [expr {$process eq "SS" ? [$block getInsts] : {}}] {
    set master [$inst getMaster]
    set name [$inst getName]
    set master_name [$master getName]
    if {[$master isBlock]} {
        set class macro
    } elseif {[signal_terms $master] == 0} {
        set class physical
    } elseif {[$inst isDoNotTouch]} {
        set class dont_touch
    } elseif {[regexp {^(DLL|DHL)} $master_name]} {
        set class latch
    } elseif {[string match ICG* $master_name]} {
        set class clock_gate
    } else {
        set class logic
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $clock_nets [[$iterm getNet] getName]]} {
                set class clock_tree
            }
        }
        if {$class eq "logic"} {
            if {[dict exists $port_cone $name]} {
                set class port_cone
            } elseif {[dict exists $macro_drivers $name]} {
                set class slice_driver
            } elseif {[regexp {^(DFF|SDF)} $master_name]} {
                set class flop
            }
        }
    }
    set slack $infinite
    if {$class in {logic flop port_cone slice_driver}} {
        foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
            set pin_slack [get_property $pin slack_max]
            if {$pin_slack ne "" && $pin_slack < $slack} {
                set slack $pin_slack
            }
        }
    }
    set clock_net ""
    if {$class in {flop port_cone}} {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
            set clock_net [[$clock_pin getNet] getName]
        }
    }
    puts $output [format "cell\t%s\t%s\t%s\t%.3f\t%s" $name $master_name $class [expr {min($slack, $infinite)}] $clock_net]
}

# ----------------------------------------------------------------------------
# Hold endpoints near the floor, and setup paths under the level's worst
# ----------------------------------------------------------------------------
# Each path comes with its cells and every other load on its nets: a
# swapped load changes the pin capacitance that the path drives. A setup
# path also takes the drivers of its cells' side inputs, whose edges can set
# a cell's output slew.
proc path_cells {path sides} {
    set cells {}
    foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        if {[$point_pin is_top_level_port]} {
            continue
        }
        set cell [get_cells -of_objects $point_pin]
        lappend cells [get_full_name $cell]
        # Drivers of the cell's side inputs, whose edges set its output slew too
        if {$sides && [get_property $point_pin direction] eq "input"} {
            foreach side [get_pins -quiet -of_objects $cell -filter "direction==input"] {
                foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $side] -filter "direction==output"] {
                    if {![catch {get_cells -of_objects $driver} other]} {
                        lappend cells [get_full_name $other]
                    }
                }
            }
        }
        if {[get_property $point_pin direction] eq "output"} {
            foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $point_pin]] {
                if {![catch {get_cells -of_objects $load} cell]} {
                    lappend cells [get_full_name $cell]
                }
            }
        }
    }
    return [join [lsort -unique $cells] ,]
}

set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_HOLD_WINDOW)]
foreach path $paths {
    puts $output [format "hold\t%s\t%s\t%.3f\t%s" [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]] [get_property $path slack] [path_cells $path 0]]
}
if {$process eq "SS"} {
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $::env(ECO_SETUP_WINDOW)]
    foreach path $paths {
        puts $output [format "setup\t%s\t%s\t%.3f\t%s" [get_full_name [get_property $path endpoint]] \
            [get_full_name [get_property $path startpoint]] [get_property $path slack] [path_cells $path 1]]
    }
}

# ----------------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------------
# Every kit pin is held to its Liberty slew limit less the level's margin,
# and every driver to its capacitance limit.
set slew_limit [expr {320.0 * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set_max_transition $slew_limit [current_design]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set checks [sta::redirect_string_end]
set violations 0
foreach line [split $checks \n] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
        set cells {}
        set object [get_pins -quiet $pin]
        if {$object ne ""} {
            set net [get_nets -quiet -of_objects $object]
        } else {
            set net [get_nets -quiet $pin]
        }
        if {$net ne ""} {
            foreach other [get_pins -quiet -of_objects $net] {
                if {![catch {get_cells -of_objects $other} cell]} {
                    lappend cells [get_full_name $cell]
                }
            }
        }
        puts $output [format "limit\t%s\t%s\t%s\t%s" $pin $value $limit [join $cells ,]]
        incr violations
    }
}
puts $output "end\t$violations"
close $output

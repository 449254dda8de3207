# ============================================================================
# slice_clock_buffers.tcl  Slice clock branches, last stages and balance
# ============================================================================

# The tree builder clusters the slices by their outlines, not their pins, and
# left slice clock pins at the end of long leaf wires with up to 256 ps of
# slew. Each slice clock pin gets a strong last stage beside it, fed from a
# driver a few microns away, so that the pin sees a sharp edge. The slices'
# Liberty views hold each clock pin to the transition of the slice's own
# constraints, and repair does not mend clock nets.
source [file join [file dirname [info script]] clock_nets.tcl]

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set middle [expr {[[$block getDieArea] yMax] / 2}]
set last_cell $::env(SLICE_CLOCK_LAST)
set driver_cell $::env(SLICE_CLOCK_DRIVER)
set offset $::env(SLICE_CLOCK_OFFSET)

# Input pin of the buffer that drives a pin; insert_buffer may add a number
# to the names that it is given.
proc branch_input {pin} {
    set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver eq "NULL"} {
        utl::error FLW 917 "No driver on the net of [get_full_name $pin]."
    }
    return [get_pins "[[$driver getInst] getName]/A"]
}

set branches {}
foreach cell [get_cells -filter "ref_name == tcu_slice" *] {
    foreach pin [get_pins -of_objects $cell] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[$iterm getMTerm] getName] ne "clk"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set x [expr {$x / $micron}]
        set y [expr {$y / $micron}]
        set step [expr {$y < $middle / $micron ? $offset : -$offset}]
        set index [llength $branches]
        insert_buffer -buffer_cell $last_cell -load_pins $pin -location [list $x [expr {$y + $step}]] \
            -buffer_name clkbuf_slice_$index -net_name clknet_slice_$index
        set last [branch_input $pin]
        insert_buffer -buffer_cell $driver_cell -load_pins $last \
            -location [list $x [expr {$y + 2 * $step}]] \
            -buffer_name clkdrv_slice_$index -net_name clknet_slice_drive_$index
        lappend branches [list $index $pin $last [list $x [expr {$y + 3 * $step}]]]
    }
}
if {[llength $branches] != 8} {
    utl::error FLW 914 "Clock buffers at [llength $branches] slice clock pins, expected 8."
}
estimate_parasitics -placement

# Balance
# Each slice pin is delayed until the slice's own insertion delay, read from
# its Liberty view, brings the slice's registers to the mean arrival of the
# top's clk registers. The delay stages stand upstream of the driver.
proc slice_insertion {liberty} {
    set handle [open $liberty]
    set text [read $handle]
    close $handle
    if {![regexp {pin\("clk"\)\s*\{.*?timing_type\s*:\s*max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} \
            $text -> insertion]} {
        utl::error FLW 915 "No max_clock_tree_path for clk in $liberty."
    }
    return $insertion
}

proc top_register_mean {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock clk -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {!$count} {
        utl::error FLW 916 "No clk register with a clock arrival."
    }
    return [expr {$total / $count}]
}

if {[info exists ::env(SLICE_CLOCK_BALANCE)] && $::env(SLICE_CLOCK_BALANCE)} {
    set insertion [slice_insertion $::env(SLICE_CLOCK_LIBERTY)]
    set target [expr {[top_register_mean] - $insertion}]
    utl::report [format "Slice clock pins aimed at %.1f ps: top clk registers' mean less %.1f ps of slice insertion" \
        $target $insertion]
    foreach branch $branches {
        lassign $branch index pin last location
        set arrival [get_property $pin arrival_max_rise]
        set before $arrival
        set stage 0.0
        set count 0
        while {$count < 20 && $arrival + $stage / 2.0 < $target} {
            insert_buffer -buffer_cell $::env(SLICE_CLOCK_DELAY) -load_pins [branch_input $last] \
                -location $location -buffer_name clkdly_slice_${index}_$count -net_name clknet_slice_delay_${index}_$count
            incr count
            estimate_parasitics -placement
            set next [get_property $pin arrival_max_rise]
            set stage [expr {$next - $arrival}]
            set arrival $next
        }
        utl::report [format "Slice clock pin %s: %.1f ps after %d delay stages (was %.1f)" \
            [get_full_name $pin] $arrival $count $before]
    }
}

# Edges at the slice clock pins and at their last stages
foreach branch $branches {
    lassign $branch index pin last
    utl::report [format "Slice clock pin %s: slew %.1f ps, last stage input %.1f ps" [get_full_name $pin] \
        [get_property $pin slew_max] [get_property $last slew_max]]
}

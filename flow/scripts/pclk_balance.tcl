# ============================================================================
# pclk_balance.tcl  pclk tree delayed to the clk registers' latency
# ============================================================================

# In shift mode the tester drives pclk in phase with clk, and the pclk scan
# chain and the APB registers pass data to clk registers and to the unit's
# scan_out. The clk tree is delayed to the slices' modelled latency; the small
# pclk tree is not, and its registers were clocked about 480 ps before the clk
# registers at SS, which failed every pclk to clk hold check in shift. A chain
# of the tree's own buffer cell at the pclk port delays the whole pclk tree
# until its registers' mean arrival is within half a stage of the clk
# registers' mean, at SS with the placement estimate.

source [file join [file dirname [info script]] clock_nets.tcl]

proc mean_register_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {!$count} {
        utl::error FLW 941 "No $clock register with a clock arrival."
    }
    return [expr {$total / $count}]
}

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set port [$block findBTerm pclk]
if {$port eq "NULL"} {
    utl::error FLW 942 "No pclk port."
}
set cell $::env(CTS_BUF_LIST)
set box [[lindex [$port getBPins] 0] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron + 2.0}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]

estimate_parasitics -placement
set target [mean_register_arrival clk]
set arrival [mean_register_arrival pclk]
set before $arrival
set stage 0.0
set count 0
while {$count < 40} {
    if {$count && $arrival + $stage / 2.0 >= $target} {
        break
    }
    set net [$port getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [iterm_pin $iterm]
        }
    }
    insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
        -buffer_name pclk_delay_$count -net_name pclk_delay_net_$count
    incr count
    estimate_parasitics -placement
    set next [mean_register_arrival pclk]
    set stage [expr {$next - $arrival}]
    set arrival $next
}
if {$arrival + $stage / 2.0 < $target} {
    utl::error FLW 943 [format "pclk registers at %.1f ps after %d stages, clk registers at %.1f ps." \
        $arrival $count $target]
}
utl::report [format "pclk delayed by %d stages of %s: registers at %.1f ps (was %.1f), clk registers at %.1f ps" \
    $count $cell $arrival $before $target]

# ============================================================================
# tcu.sdc  Unit top-level constraints for every mode
# ============================================================================
# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The mode comes from the per-mode file that sources this one (tcu_func.sdc
# and so on), else from sign-off's SIGNOFF_MODE, else from SDC_MODE. The
# implementation flow reads this file with SDC_MODE=flow, which is func timing
# with test_mode and scan_en left free so that shift paths get hold repair.
if {[info exists sdc_mode]} {
    set mode $sdc_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
} else {
    set mode func
}
if {$mode ni {func shift capture mbist flow}} {
    error "tcu.sdc: unknown mode $mode"
}

proc inputs_of {patterns} {
    return [get_ports -quiet -filter "direction == input" $patterns]
}
proc outputs_of {patterns} {
    return [get_ports -quiet -filter "direction == output" $patterns]
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Core clock, 850 MHz, and 100 MHz in scan shift.
if {$mode eq "shift"} {
    set period 10000.0
} else {
    set period 1176.0
}
create_clock -name clk -period $period [get_ports clk]

# APB clock, 100 MHz. In shift the tester drives it in phase with clk.
create_clock -name pclk -period 10000.0 [get_ports pclk]

# TAP clock, 50 MHz
create_clock -name tck -period 20000.0 [get_ports tck]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Slice clock pins. The slice's Liberty views give its setup arcs at nominal
# delay: write_timing_model leaves out the 5% derates on the slice's own clock
# insertion and input paths, which flat timing counts. On run top_access the
# views read +23.7 ps at SS into slice 7's rst_n where flat timing read -3.8 ps,
# 27.5 ps apart; 5% of the slice's nominal insertion (337 ps) and of that
# input's path to its register (196 ps through seven hold buffers, the slice's
# longest input path) comes to 26.6 ps. Where the slice is read as a view, each
# slice clock pin therefore takes 30 ps more setup uncertainty than the clock.
# Flat timing, where the slice is hierarchical, counts the derates itself and
# gets none. Hold keeps the clock's uncertainty (Albite-TCU Specification,
# section 9.6).
foreach slice [get_cells -quiet g_slice*] {
    if {![get_property $slice is_hierarchical]} {
        set clock_pin [get_pins -of_objects $slice -filter "name == clk"]
        set_clock_uncertainty -setup 65 $clock_pin
        # A pin's uncertainty replaces the clock's for both checks.
        set_clock_uncertainty -hold 10 $clock_pin
    }
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Test control and resets held by mode
# ----------------------------------------------------------------------------
switch $mode {
    func -
    mbist {
        # Functional and MBIST operation run with scan off.
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
    }
    capture {
        # Launch-on-capture at speed: test mode on, scan enable low for both
        # pulses. The tester holds the resets inactive, since the reset state
        # is loaded through the chains.
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 1 [get_ports {rst_n presetn trst_n}]
    }
    shift {
        # Scan enable is timed in shift. The tester holds the resets
        # inactive while it shifts.
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 1 [get_ports {rst_n presetn trst_n}]
    }
    flow {
        # The flow repairs func timing with scan_en free, for the hold of the
        # shift paths. With test_mode free too, the raw resets through the
        # synchronizers' test bypass met the one-period reset bound, which no
        # mode times (capture and shift hold the resets), and repair spent
        # its effort there.
        set_case_analysis 0 [get_ports test_mode]
    }
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the unit's registers. Every
# output leaves a register.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Probe port, north edge
set_input_delay {*}$core -max 590 [inputs_of probe_*]
set_input_delay {*}$core -min 0 [inputs_of probe_*]
set_output_delay {*}$core -max 590 [outputs_of probe_*]
set_output_delay {*}$core -min 0 [outputs_of probe_*]

# Access ports, south edge
set_input_delay {*}$core -max 470 [inputs_of {access0_* access1_*}]
set_input_delay {*}$core -min 0 [inputs_of {access0_* access1_*}]
set_output_delay {*}$core -max 470 [outputs_of {access0_* access1_*}]
set_output_delay {*}$core -min 0 [outputs_of {access0_* access1_*}]

# Begin/commit and abort ports, south edge
set_input_delay {*}$core -max 530 [inputs_of txn_*]
set_input_delay {*}$core -min 0 [inputs_of txn_*]
set_output_delay {*}$core -max 530 [outputs_of {txn_* abort_*}]
set_output_delay {*}$core -min 0 [outputs_of {txn_* abort_*}]

# Core reset
# rst_n is asserted asynchronously and released through reset_sync, so it is
# timed only to bound the wire into the synchronizers (see the exceptions).
set_input_delay {*}$core -max 0 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Test control and scan, west edge
# The shift budget is half the 10 ns period. At speed the same half period is
# written, and the scan data ports keep only their hold checks.
set scan_budget [expr {0.5 * $period}]
set_input_delay {*}$core -max $scan_budget [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# APB interface, west edge
# ----------------------------------------------------------------------------
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# APB reset, released through its own reset_sync like rst_n
set_input_delay {*}$apb -max 0 [get_ports presetn]
set_input_delay {*}$apb -min 0 [get_ports presetn]

# ----------------------------------------------------------------------------
# TAP interface, west edge
# ----------------------------------------------------------------------------
# TAP budgets count from the tck pin. TMS and TDI are sampled on the rising
# edge. TDO and tdo_en change on the falling edge, as IEEE 1149.1 requires,
# and their 10 ns budget counts from that edge: referred to the rising edge it
# would leave no time.
set_input_delay -clock tck -max 10000 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0 [get_ports {tms tdi}]
set_output_delay -clock tck -clock_fall -max 10000 [get_ports {tdo tdo_en}]
set_output_delay -clock tck -clock_fall -min 0 [get_ports {tdo tdo_en}]

# TAP reset
# trst_n asserts and releases the TAP asynchronously while the tester holds
# TMS at 1, so a release next to a tck edge leaves the controller in
# Test-Logic-Reset either way. It is timed only to bound its wire (see the
# exceptions).
set_input_delay -clock tck -max 0 [get_ports trst_n]
set_input_delay -clock tck -min 0 [get_ports trst_n]

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------
# Clock domain crossings
# clk, pclk and tck are asynchronous in functional use. Every crossing goes
# through a request/acknowledge toggle and sync_2ff with the data held, so a
# path between them is bounded to one core clock period, without clock
# latency, and has no hold check. In the flow the clk and pclk pair keeps its
# hold checks: shift mode runs the two in phase, and only the flow's repair
# can mend a hold miss between them.
set crossings {clk tck tck clk}
if {$mode ne "shift"} {
    lappend crossings clk pclk pclk clk
}
foreach {from to} $crossings {
    set_max_delay -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to] $period
    if {$mode ne "flow" || "tck" in [list $from $to]} {
        # Asynchronous pair: no hold check (see above).
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}

# Asynchronous resets
# rst_n and presetn reach flops only through reset synchronizers, whose second
# stage retimes the release, and trst_n also resets the TAP directly (see the
# TAP reset above). Their paths are bounded to one core clock period and have
# no hold check. In shift and capture they are held by case analysis.
if {$mode ni {shift capture}} {
    set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn trst_n}] $period
    set_false_path -hold -from [get_ports {rst_n presetn trst_n}]
}

# Scan data at speed
# Scan ports are timed against clk. The chain that ends on pclk flops leaves
# its scan_out end to the crossing bounds above.
if {$mode ne "shift"} {
    # scan_in drives only SI pins, of the top chains and through the slices'
    # scan_in pins, and an SDFH flop loads SI only while SE is high. scan_en
    # is low in every mode at speed, so these setup checks are false. The
    # hold checks stay.
    set_false_path -setup -from [get_ports {scan_in[*]}] -to [get_clocks clk]

    # No scan_in reaches a pclk flop: the top chain that takes the pclk flops
    # starts on clk flops and passes to pclk through a lockup latch
    # (specification, section 9.7), so the bound that scan_in once had
    # towards pclk matched no path and is gone.

    # The scan budgets apply in shift mode only, and at speed no register or
    # tester strobe samples scan_out (interface specification, section 1.1).
    set_false_path -setup -from [get_clocks clk] -to [get_ports {scan_out[*]}]
}
if {$mode eq "flow"} {
    # scan_en switches at shift rate. The flow keeps its hold checks for
    # repair, and sign-off times it in its own modes.
    set_false_path -setup -from [get_ports scan_en]
}

# ============================================================================
# views_wrapper.sdc  Plain clocks and port budgets for the read-back
# ============================================================================
# Times are in ps. The budgets are zero, so the slack shows only that the
# views time, not whether the unit meets its own budgets.

create_clock -name clk  -period 1176.0  [get_ports clk]
create_clock -name pclk -period 10000.0 [get_ports pclk]
create_clock -name tck  -period 20000.0 [get_ports tck]
set_clock_groups -asynchronous -group clk -group pclk -group tck

set_input_delay  0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]

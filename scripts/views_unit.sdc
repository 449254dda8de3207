# ============================================================================
# views_unit.sdc  Unit clocks for its Liberty views
# ============================================================================
# Times are in ps.

# write_timing_model folds case analysis, exceptions and driving cells into
# the arcs that the core uses in every mode, and it sets port delays, loads
# and derates aside. The unit's models are therefore written from its clocks
# alone, at their functional periods.
create_clock -name clk  -period 1176.0  [get_ports clk]
create_clock -name pclk -period 10000.0 [get_ports pclk]
create_clock -name tck  -period 20000.0 [get_ports tck]
set_propagated_clock [all_clocks]

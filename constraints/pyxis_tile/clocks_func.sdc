# ============================================================================
# clocks_func.sdc  Compute clock in functional mode
# ============================================================================

create_clock -name clk -period 941 [get_ports clk]

set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

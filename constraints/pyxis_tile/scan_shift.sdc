# ============================================================================
# scan_shift.sdc  Scan port budgets during shift
# ============================================================================

set outside [at_mean_arrival clk]

# The top joins this chain to the next tile or to its own chain through up to
# 500 um of channel. Each side takes a quarter of the 10 ns shift period, so
# half the period is left for that wire and for the tester pins.
set_input_delay  {*}$outside -max 2500 [get_ports scan_in]
set_input_delay  {*}$outside -min 0    [get_ports scan_in]
set_output_delay {*}$outside -max 2500 [get_ports scan_out]
set_output_delay {*}$outside -min 0    [get_ports scan_out]

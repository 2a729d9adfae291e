# ============================================================================
# scan_func.sdc  Scan port budgets at the functional clock
# ============================================================================

set outside [at_mean_arrival clk]

# The scan input and output stay timed in functional mode, where they reach
# only the first flop's SI pin and leave the last flop. They take the budgets
# of the window inputs and the results.
set_input_delay  {*}$outside -max 550 [get_ports scan_in]
set_input_delay  {*}$outside -min 0   [get_ports scan_in]
set_output_delay {*}$outside -max 600 [get_ports scan_out]
set_output_delay {*}$outside -min 0   [get_ports scan_out]

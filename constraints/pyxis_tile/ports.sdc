# ============================================================================
# ports.sdc  Window and result port budgets
# ============================================================================

set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Window inputs
# ----------------------------------------------------------------------------

# rst_n comes from a flop in the top, so it has the window's budget.
set late_inputs  [get_ports {win_samples[*] win_valid rst_n}]
set early_inputs [get_ports {win_phase[*] win_preamble}]

set_input_delay {*}$outside -max 550 $late_inputs
set_input_delay {*}$outside -min 0   $late_inputs
set_input_delay {*}$outside -max 330 $early_inputs
set_input_delay {*}$outside -min 0   $early_inputs

# ----------------------------------------------------------------------------
# Result outputs
# ----------------------------------------------------------------------------

set results [get_ports {res_* ted_*}]

set_output_delay {*}$outside -max 600 $results
set_output_delay {*}$outside -min 0   $results

# ============================================================================
# views.sdc  Constraints for the top's Liberty views
# ============================================================================

# The functional constraints without the input drivers, because
# write_timing_model would count the clock driver into every arc.
source constraints/pyxis_tr/clocks_func.sdc

# Hold the scan muxes and clock-gate test enables in their functional state.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

source constraints/pyxis_tr/ports.sdc
source constraints/pyxis_tr/crossings.sdc

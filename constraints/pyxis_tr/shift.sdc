# ============================================================================
# shift.sdc  Scan-shift constraints of pyxis_tr
# ============================================================================

source constraints/pyxis_tr/clocks_shift.sdc

# Hold the scan muxes in shift and the clock-gate test enables open.
set_case_analysis 1 [get_ports scan_en]

source constraints/pyxis_tr/drivers.sdc

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

source constraints/pyxis_tr/ports.sdc
source constraints/pyxis_tr/crossings.sdc

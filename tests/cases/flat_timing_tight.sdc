# ============================================================================
# flat_timing_tight.sdc  Functional constraints with raised clock margins
# ============================================================================

source constraints/pyxis_tr/func.sdc

# Half the compute period as setup margin and 300 ps as hold margin, which no
# placed or routed database of the block meets
set_clock_uncertainty -setup 470 [get_clocks clk]
set_clock_uncertainty -hold  300 [get_clocks clk]

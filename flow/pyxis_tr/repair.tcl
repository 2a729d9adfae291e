# ============================================================================
# repair.tcl  Design and timing repair of the placed top
# ============================================================================

source flow/pyxis_tr/session.tcl

open_top $build/5_global.odb $repair_corners $repair_vts
read_sdc $func_sdc
top_parasitics

# ============================================================================
# Electrical repair
# ============================================================================

repair_design -max_utilization $max_repair_utilization

# ============================================================================
# Setup repair
# ============================================================================

top_parasitics
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_repair_utilization

# ============================================================================
# Hold repair at the ports
# ============================================================================

# Clocks are still ideal, so only paths from input ports with a zero minimum
# delay miss here, and their buffers stay valid after the tree.
top_parasitics
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_repair_utilization

top_parasitics
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage $build/6_repair.odb

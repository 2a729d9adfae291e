# ============================================================================
# repair.tcl  Design and timing repair after global placement
# ============================================================================

source flow/common.tcl

open_stage $build/5_global.odb $repair_corners $repair_vts
read_sdc constraints/$level/flow.sdc

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# ============================================================================
# Electrical repair
# ============================================================================

repair_design -max_utilization $max_repair_utilization

# ============================================================================
# Setup repair
# ============================================================================

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_repair_utilization

# ============================================================================
# Hold repair
# ============================================================================

# Clocks are still ideal, so hold misses here lie on inputs with a zero minimum
# delay (rst_n, scan_in) and on flop-to-SI paths. The port buffers stay valid
# after the tree, because port budgets count from the mean clock arrival. The
# tree stage repairs hold again.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_repair_utilization

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

global_connect
check_supplies

save_stage $build/6_repair.odb

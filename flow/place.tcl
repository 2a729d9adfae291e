# ============================================================================
# place.tcl  Timing-driven global placement
# ============================================================================

source flow/common.tcl

open_stage $build/4_scan.odb SS $synth_vts
read_sdc constraints/$level/flow.sdc
check_constraints

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

global_placement -timing_driven -routability_driven -density $place_density

# Timing-driven placement adds buffers, which need their supplies
global_connect
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage $build/5_global.odb

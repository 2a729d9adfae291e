# ============================================================================
# place.tcl  Timing-driven global placement of the top
# ============================================================================

source flow/pyxis_tr/session.tcl

open_top $build/4_scan.odb SS $synth_vts
read_sdc $func_sdc

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

set_placement_padding -instances [get_cells [concat $west_port_registers $east_port_registers]] \
  -left $port_padding -right $port_padding

global_placement -timing_driven -routability_driven -density $place_density

top_parasitics
report_worst_slack -max
report_tns

save_stage $build/5_global.odb

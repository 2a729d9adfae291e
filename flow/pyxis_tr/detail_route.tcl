# ============================================================================
# detail_route.tcl  Detailed route of the top
# ============================================================================

source flow/pyxis_tr/session.tcl

read_db $build/9_groute.odb
set_thread_count $thread_count

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

detailed_route \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer    $max_routing_layer \
  -droute_end_iter      $route_end_iteration \
  -output_drc           [report_file route_drc.rpt] \
  -verbose 1

save_stage $build/10_routed.odb

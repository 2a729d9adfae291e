# ============================================================================
# detail_route.tcl  Detailed route on the global route guides
# ============================================================================

source flow/common.tcl

read_db $build/9_grouted.odb
set_thread_count $thread_count

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

detailed_route \
  -droute_end_iter $route_end_iteration \
  -output_drc      [report_file route_drc.rpt] \
  -verbose         1

# ============================================================================
# Violations
# ============================================================================

# A routed database with violations is kept under another name for debugging,
# so that the next stage never reads it.
set violations [drt::detailed_route_num_drvs]
puts "detailed_route: $violations violations"
if {$violations > 0} {
  save_stage $build/10_routed.failed.odb
  error "detailed_route left $violations violations, see [report_file route_drc.rpt]"
}

save_stage $build/10_routed.odb

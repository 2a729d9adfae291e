# ============================================================================
# detail_route.tcl  Detailed route of the top
# ============================================================================

source flow/pyxis_tr/session.tcl

read_db $build/9_groute.odb
set_thread_count $route_threads

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

detailed_route \
  -droute_end_iter      $route_end_iteration \
  -output_drc           [report_file route_drc.rpt] \
  -verbose 1

# ============================================================================
# Violations
# ============================================================================

# A routed database with violations is kept under another name for the ECO
# stage and for debugging, so that the finish stage never reads it.
set violations [drt::detailed_route_num_drvs]
set metrics [report_file route_metrics.txt]
set handle  [open $metrics w]
puts $handle [format "router_violations %d" $violations]
close $handle
puts "detailed_route: $violations violations"
if {$violations > 0} {
  save_stage $build/10_routed.failed.odb
  error "detailed_route left $violations violations, see [report_file route_drc.rpt]"
}

save_stage $build/10_routed.odb

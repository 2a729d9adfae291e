# ============================================================================
# detail_route.tcl  Detailed route of the top
# ============================================================================

source flow/pyxis_tr/session.tcl

# The stage routes the global route (9_groute to 10_routed) and again the
# buffer ECO's new global route (ROUTE_INPUT, ROUTE_OUTPUT, ROUTE_TAG).
set route_input  [expr {[info exists ::env(ROUTE_INPUT)] ? $::env(ROUTE_INPUT) : "9_groute"}]
set route_output [expr {[info exists ::env(ROUTE_OUTPUT)] ? $::env(ROUTE_OUTPUT) : "10_routed"}]
set route_tag    [expr {[info exists ::env(ROUTE_TAG)] ? $::env(ROUTE_TAG) : "route"}]

read_db $build/$route_input.odb
set_thread_count $route_threads

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# A buffer ECO that found nothing to mend hands on its routed input: with
# every net already wired there is nothing to route.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "detailed_route: $unrouted nets to route"
if {$unrouted > 0} {
  detailed_route \
    -droute_end_iter      $route_end_iteration \
    -output_drc           [report_file ${route_tag}_drc.rpt] \
    -verbose 1
  set violations [drt::detailed_route_num_drvs]
} else {
  set violations 0
}

# ============================================================================
# Violations
# ============================================================================

# A routed database with violations is kept under another name for the ECO
# stage and for debugging, so that the finish stage never reads it.
set metrics [report_file ${route_tag}_metrics.txt]
set handle  [open $metrics w]
puts $handle [format "router_violations %d" $violations]
close $handle
puts "detailed_route: $violations violations"
if {$violations > 0} {
  save_stage $build/$route_output.failed.odb
  error "detailed_route left $violations violations, see [report_file ${route_tag}_drc.rpt]"
}

save_stage $build/$route_output.odb

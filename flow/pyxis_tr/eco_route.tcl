# ============================================================================
# eco_route.tcl  Detailed route of a buffer ECO round
# ============================================================================

source flow/pyxis_tr/session.tcl

set route_input  $::env(ROUTE_INPUT)
set route_output $::env(ROUTE_OUTPUT)
set route_tag    $::env(ROUTE_TAG)

read_db $build/$route_input.odb
set_thread_count $route_threads
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# ============================================================================
# Route along the guides
# ============================================================================

# The buffer ECO leaves every net without its wire, the new nets with new
# guides and every other net with the guides of the route stage.
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}

set unrouted [unrouted_nets]
puts "eco_route: $unrouted nets to route"
set mode       none
set violations 0
if {$unrouted > 0} {
  set mode guides
  detailed_route \
    -droute_end_iter $eco_route_end_iteration \
    -output_drc      [report_file ${route_tag}_drc.rpt] \
    -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "eco_route: $violations violations on the kept guides"
}

# ============================================================================
# Whole route
# ============================================================================

# A route that does not converge on the kept guides must not stop the
# build: the whole design is then routed again from a new global route,
# which converged on top-r19 and top-r20 in seven passes.
if {$violations > 0} {
  save_stage $build/$route_output.guides.odb
  file rename -force [report_file ${route_tag}_drc.rpt] [report_file ${route_tag}_guides_drc.rpt]
  set mode new_global_route
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  pin_access
  global_route \
    -congestion_iterations  $congestion_iterations \
    -congestion_report_file [report_file congestion_${route_tag}.rpt] \
    -allow_congestion
  detailed_route \
    -droute_end_iter $route_end_iteration \
    -output_drc      [report_file ${route_tag}_drc.rpt] \
    -verbose 1
  set violations [drt::detailed_route_num_drvs]
}

# ============================================================================
# Violations
# ============================================================================

set metrics [report_file ${route_tag}_metrics.txt]
set handle  [open $metrics w]
puts $handle [format "nets_to_route     %d" $unrouted]
puts $handle [format "route             %s" $mode]
puts $handle [format "router_violations %d" $violations]
close $handle
puts [exec cat $metrics]
if {$violations > 0} {
  save_stage $build/$route_output.failed.odb
  error "eco_route: detailed_route left $violations violations, see [report_file ${route_tag}_drc.rpt]"
}

save_stage $build/$route_output.odb

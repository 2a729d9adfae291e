# ============================================================================
# global_route.tcl  Global route, congestion and timing on route estimates
# ============================================================================

source flow/common.tcl

set ::clock_tree_built 1
open_stage $build/8_cts.odb $repair_corners $repair_vts

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

# The router finds the clock nets through the timer, so the constraints are
# read first. Without them the tree is routed as signal nets on M2 and M3.
estimate_parasitics -placement
read_sdc constraints/$level/flow.sdc
set_propagated_clock [all_clocks]

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Global route
# ============================================================================

# Without -allow_congestion the router stops with GRT-0116 on any overflow, so
# no checkpoint is written and detailed routing cannot start.
global_route \
  -congestion_iterations      $congestion_iterations \
  -congestion_report_file     [report_file congestion.rpt] \
  -verbose

# ============================================================================
# Timing on route estimates
# ============================================================================

estimate_parasitics -global_routing

set paths [report_file global_route_timing.rpt]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $paths

# Overflow is zero whenever this point is reached
set metrics [report_file global_route_metrics.txt]
set handle  [open $metrics w]
puts $handle [format "overflow          0"]
puts $handle [format "setup_wns_ss_ps   %.1f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]]
puts $handle [format "setup_tns_ps      %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "hold_wns_ff_ps    %.1f" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]]
close $handle
puts [exec cat $metrics]

save_stage $build/9_grouted.odb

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
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Repair on the route estimate
# ============================================================================

# The tree's repair reads placement estimates, which miss the long nets of
# some placements by 40 ps: one synthesis draw read -20.8 ps here after
# +20 ps of margin at the tree (runs/tile-repeat.rst). Repair runs again on
# the route estimate, and the design is legalized and routed again.
set port_buffers [get_cells -quiet port_buffer_*]
set_dont_touch $port_buffers
repair_timing -setup -setup_margin $route_setup_margin -max_utilization $max_repair_utilization
unset_dont_touch $port_buffers
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $route_hold_margin -max_utilization $max_repair_utilization

# Electrical repair comes last, with a wide margin, since the route
# estimate reads less slew than extraction on long and wide nets
# (runs/route-estimate.rst). At a margin of 20%, net447 (a BUFx10 on 54
# loads) read 342 ps at sign-off against 320 ps.
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin \
  -max_utilization $max_repair_utilization

detailed_placement
check_placement -verbose
global_connect
check_supplies

global_route \
  -congestion_iterations      $congestion_iterations \
  -congestion_report_file     [report_file congestion_repair.rpt] \
  -verbose
estimate_parasitics -global_routing

# ============================================================================
# Reports
# ============================================================================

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

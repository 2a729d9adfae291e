# ============================================================================
# report_place.tcl  Placed timing and size at one corner
# ============================================================================

source flow/common.tcl

set corner $::env(CORNER)
set tag    [string tolower $corner]

open_stage $build/7_placed.odb $corner {LVT RVT SLVT}
read_sdc constraints/$level/flow.sdc

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# ============================================================================
# Constraints and supplies
# ============================================================================

check_constraints
check_supplies

# ============================================================================
# Timing
# ============================================================================

set paths [report_file placed_timing_$tag.rpt]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $paths

set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns  [sta::worst_slack_cmd min]

# ============================================================================
# Size
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set slvt  0
set cell_area 0.0
set all_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set all_area [expr {$all_area + $area}]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy] / $dbu / $dbu}]

set metrics [report_file placed_metrics_$tag.txt]
set handle [open $metrics w]
puts $handle [format "corner          %s"     $corner]
puts $handle [format "setup_wns_ps    %.1f"    [sta::time_sta_ui $setup_wns]]
puts $handle [format "setup_tns_ps    %.1f"    [sta::time_sta_ui $setup_tns]]
puts $handle [format "hold_wns_ps     %.1f"    [sta::time_sta_ui $hold_wns]]
puts $handle [format "cells           %d"      $cells]
puts $handle [format "cell_area_um2   %.1f"    $cell_area]
puts $handle [format "slvt_pct        %.1f"    [expr {100.0 * $slvt / $cells}]]
puts $handle [format "utilization_pct %.1f"    [expr {100.0 * $all_area / $core_area}]]
close $handle
puts [exec cat $metrics]

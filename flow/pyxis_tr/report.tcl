# ============================================================================
# report.tcl  Placed timing and size of the top
# ============================================================================

source flow/pyxis_tr/session.tcl

# SS is judged for setup and FF for hold, each in a session of its own.
set corner $::env(CORNER)
set tag    [string tolower $corner]

open_top $build/7_placed.odb $corner {LVT RVT SLVT}
read_sdc $func_sdc
top_parasitics

# ============================================================================
# Constraint coverage
# ============================================================================

if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  error "report: check_setup is not clean at $corner"
}

# ============================================================================
# Timing
# ============================================================================

set paths [report_file placed_timing_$tag.rpt]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths

set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns  [sta::worst_slack_cmd min]
set hold_tns  [sta::total_negative_slack_cmd min]

# ============================================================================
# Size
# ============================================================================

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set cells     0
set slvt      0
set flops     0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match SDFH* [$master getName]]} {
    incr flops
  }
}

set metrics [report_file placed_metrics_$tag.txt]
set handle [open $metrics w]
puts $handle [format "corner          %s"   $corner]
puts $handle [format "setup_wns_ps    %.1f"  [sta::time_sta_ui $setup_wns]]
puts $handle [format "setup_tns_ps    %.1f"  [sta::time_sta_ui $setup_tns]]
puts $handle [format "hold_wns_ps     %.1f"  [sta::time_sta_ui $hold_wns]]
puts $handle [format "hold_tns_ps     %.1f"  [sta::time_sta_ui $hold_tns]]
puts $handle [format "cells           %d"    $cells]
puts $handle [format "scan_flops      %d"    $flops]
puts $handle [format "cell_area_um2   %.1f"  $cell_area]
puts $handle [format "slvt_pct        %.1f"  [expr {100.0 * $slvt / $cells}]]
close $handle
puts [exec cat $metrics]

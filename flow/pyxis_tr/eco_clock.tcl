# ============================================================================
# eco_clock.tcl  Clock-pin slew repair on the extracted, routed top
# ============================================================================

source flow/pyxis_tr/eco_session.tcl

eco_open $build/10_routed.odb
set block [ord::get_db_block]
set db    [ord::get_db]

extract_routed eco_clock_before

# ============================================================================
# Leaf split
# ============================================================================

set clock_before [worst_clock_slew tt]
set misses [clock_slew_misses $eco_clock_slew_target tt]
puts [format "eco_clock: before repair, clock-pin slew %.1f ps at TT at %s, %d pins above %.1f ps" \
  [lindex $clock_before 0] [get_full_name [lindex $clock_before 1]] [llength $misses] $eco_clock_slew_target]

set masters [eco_masters]
global_route -start_incremental
lassign [split_slow_leaves $eco_clock_slew_target tt eco_clock_split 0] split resized skipped moved
puts "eco_clock: $split leaves split, $resized drivers resized"

if {$split + $resized > 0} {
  eco_reroute $masters $moved eco_clock
} else {
  global_route -end_incremental
}

# ============================================================================
# Figures
# ============================================================================

set clock_after [worst_clock_slew tt]
set metrics [report_file eco_clock_metrics.txt]
set handle  [open $metrics w]
puts $handle [format "clock_slew_before_ps    %.1f" [lindex $clock_before 0]]
puts $handle [format "clock_pins_above_target %d" [llength $misses]]
puts $handle [format "leaves_split            %d" $split]
puts $handle [format "drivers_resized         %d" $resized]
puts $handle [format "clock_slew_after_ps     %.1f" [lindex $clock_after 0]]
puts $handle [format "clock_slew_after_pin    %s" [get_full_name [lindex $clock_after 1]]]
puts $handle [format "pins_above_target_after %d" [llength [clock_slew_misses $eco_clock_slew_target tt]]]
puts $handle [format "setup_wns_ps            %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "hold_wns_ps             %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $handle
puts [exec cat $metrics]

save_stage $build/11_eco_clock.odb

# ============================================================================
# eco.tcl  Timing repair on the extracted, routed top
# ============================================================================

source flow/pyxis_tr/eco_session.tcl

eco_open $build/11_eco_clock.odb
set block [ord::get_db_block]

extract_routed eco_before

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: before repair, setup %.1f ps, hold %.1f ps (worst of SS, TT and FF)" $setup_before $hold_before]

# ============================================================================
# Repair
# ============================================================================

# The resizer estimates a net that it changes from its global route, so the
# global router routes the whole layout again in this session first (the
# checkpoint's guides alone stopped repair with RSZ-0074, "found route to
# 1 pins, expected 29", in its first move). The detailed wires stay; only
# the nets of new and resized cells are routed again.
#
# Sign-off's electrical check found 65 pins over the 320 ps slew limit at
# SS and 11 tile outputs over their 5 fF (res_samples of g_tile[8], up to
# 7.5 fF) on the routed top of top-r13, so the electrical repair runs every
# time, before setup and hold, with the scan enable released as after the
# tree.
global_route \
  -congestion_iterations  $congestion_iterations \
  -congestion_report_file [report_file congestion_eco_full.rpt] \
  -allow_congestion
set masters [eco_masters]
global_route -start_incremental
unset_case_analysis [get_ports $scan_enable_port]
repair_design -max_utilization $max_repair_utilization
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_repair_utilization
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_repair_utilization
set repaired [eco_reroute $masters {} eco]

# ============================================================================
# Figures
# ============================================================================

set clock_after [worst_clock_slew tt]
set metrics [report_file eco_metrics.txt]
set handle  [open $metrics w]
puts $handle [format "setup_wns_before_ps     %.1f" $setup_before]
puts $handle [format "hold_wns_before_ps      %.1f" $hold_before]
puts $handle [format "cells_changed           %d" $repaired]
puts $handle [format "setup_wns_after_ps      %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "setup_tns_after_ps      %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "hold_wns_after_ps       %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $handle [format "clock_slew_after_ps     %.1f" [lindex $clock_after 0]]
close $handle
puts [exec cat $metrics]

save_stage $build/11_eco.odb

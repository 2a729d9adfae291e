# ============================================================================
# views.tcl  Hand-off views of the routed top
# ============================================================================

source flow/pyxis_tr/session.tcl

set views $build/views
file mkdir $views

# ============================================================================
# Abstract, netlist and constraints
# ============================================================================

# The physical views, or the timing views of the corner named
if {$::env(VIEW) eq "physical"} {
  open_top $build/final.odb SS {LVT RVT SLVT}
  set ::clock_tree_built 1
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]

  write_abstract_lef -bloat_occupied_layers $views/$design_top.lef

  # Fill and taps carry no logic, so the netlist leaves them out.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$design_top.v
  write_sdc -no_timestamp $views/$design_top.sdc
} else {

  # ============================================================================
  # Parasitics and Liberty at one corner
  # ============================================================================

  # One corner a session: with several loaded, every view takes the slow
  # corner's clock-to-output.
  set corner $::env(CORNER)
  set tag    [string tolower $corner]

  open_top $build/final.odb $corner {LVT RVT SLVT}

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $views/${design_top}_$tag.spef

  set ::clock_tree_built 1
  read_sdc constraints/pyxis_tr/views.sdc
  set_propagated_clock [all_clocks]

  write_timing_model -library_name ${design_top}_$tag -cell_name $design_top $views/${design_top}_$tag.lib

  # ============================================================================
  # Routed timing
  # ============================================================================

  # The functional constraints again, with their drivers, for the run record
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]

  set paths [report_file final_timing_$tag.rpt]
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $paths
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $paths
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths

  set metrics [report_file final_timing_$tag.txt]
  set handle  [open $metrics w]
  puts $handle [format "corner          %s"  $corner]
  puts $handle [format "setup_wns_ps    %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $handle [format "setup_tns_ps    %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $handle [format "hold_wns_ps     %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $handle [format "hold_tns_ps     %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  close $handle
  puts [exec cat $metrics]
}

# ============================================================================
# global_route.tcl  Global route and repair on route estimates
# ============================================================================

source flow/pyxis_tr/session.tcl

set ::clock_tree_built 1
open_top $build/8_cts.odb $repair_corners $cts_vts
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_max_fanout $repair_max_fanout [current_design]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ============================================================================
# Global route
# ============================================================================

# The router may end with overflow, so that its report and a checkpoint are
# left to read. More congested cells than the limit stop the stage, since
# detailed routing must not start from them.
pin_access
set congestion [report_file congestion.rpt]
# The router writes no report when nothing is congested, so an old one must
# not be counted again (it was, in run top-r13).
file delete -force $congestion
global_route \
  -congestion_iterations  $congestion_iterations \
  -congestion_report_file $congestion \
  -allow_congestion \
  -verbose

set overflow 0
if {[file exists $congestion]} {
  set handle [open $congestion]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr overflow
    }
  }
  close $handle
}
puts "global_route: $overflow congested cells, limit $congestion_cell_limit"
if {$overflow > $congestion_cell_limit} {
  save_stage $build/9_groute_congested.odb
  error "global_route: $overflow congested cells, see [report_file congestion.rpt]"
}

# ============================================================================
# Repair on route estimates
# ============================================================================

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# The incremental router stops on the congested cells that the limit lets
# through (GRT-0232, run top-r10), so repair reads the route estimate and the
# whole design is routed again after legalization.
#
# On top-r13 this repair reached +0.06 ps of setup, the legalization and the
# second route took it to -26.1 ps and extraction to -37.1 ps at SS; 65 pins
# stayed above the 320 ps slew limit and 11 tile outputs above 5 fF. Repair
# therefore aims past the limits by margins, and runs a second round on the
# second route. The electrical repair releases the scan_en case, like the
# tree's, so that shift-only nets are repaired too.
proc route_electrical {slew_margin cap_margin} {
  global max_repair_utilization scan_enable_port
  estimate_parasitics -global_routing
  hold_cells 0
  unset_case_analysis [get_ports $scan_enable_port]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin \
    -max_utilization $max_repair_utilization
  set_case_analysis 0 [get_ports $scan_enable_port]
}

# A buffer on a scan input's way to a port register's scan pin matches the
# port regions' rule, but its port is on the north edge: joined to the east
# region after the last repair of top-r17, wire33333 moved 238 um and left
# scan_in[18] with 48 fF and 415 ps (setup +1.1 to -56.8 ps). Such cells
# leave the regions before each legalization.
proc from_scan_port {net depth} {
  global scan_in_port
  if {$net eq "NULL" || $depth > 16} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[string match "$scan_in_port*" [$bterm getName]]} {
      return 1
    }
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [single_input [$term getInst]]} {
      foreach input [[$term getInst] getITerms] {
        if {[$input isInputSignal]} {
          return [from_scan_port [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return 0
}

proc leave_scan_cells {} {
  set left 0
  foreach group [[ord::get_db_block] getGroups] {
    foreach inst [$group getInsts] {
      if {[[$inst getMaster] isSequential] || ![single_input $inst]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [from_scan_port [$input getNet] 0]} {
          $group removeInst $inst
          incr left
          break
        }
      }
    }
  }
  puts "global_route: $left scan-input cells left the port regions"
}

proc route_legalize {} {
  global legal_displacement congestion_iterations
  join_port_groups
  leave_scan_cells
  detailed_placement -max_displacement $legal_displacement
  global_route \
    -congestion_iterations  $congestion_iterations \
    -congestion_report_file [report_file congestion_repair.rpt] \
    -allow_congestion
  estimate_parasitics -global_routing
}

proc route_repair {setup_margin} {
  global max_repair_utilization route_hold_margin route_slew_margin route_cap_margin
  route_electrical $route_slew_margin $route_cap_margin
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $setup_margin -max_utilization $max_repair_utilization
  estimate_parasitics -global_routing
  hold_cells 1
  repair_timing -hold -hold_margin $route_hold_margin -max_utilization $max_repair_utilization
  route_legalize
  puts [format "global_route: after repair at %.0f ps margin, setup %.1f ps, hold %.1f ps" \
    $setup_margin [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# ============================================================================
# Buffers at heavy tile outputs
# ============================================================================

# A tile output cannot be resized, and repair leaves its net alone (see
# tile_output_load in the settings). Each output whose net reads more than
# tile_output_load gets a port buffer 1.5 um outside the tile's edge, in
# the spine, ahead of the repair rounds, which then time and legalize it.
# The buffers are kept from removal until the stage ends.
proc buffer_tile_outputs {limit file} {
  global port_buffer
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  estimate_parasitics -global_routing
  # insert_buffer -location legalizes the new cell at once, and the
  # legalizer's grid is built only by a placement command: without it the
  # first insertion stopped with SIGFPE in dpl::Opendp::pointOffMacro.
  # check_placement builds it and moves nothing.
  check_placement
  set handle [open $file w]
  set index 0
  set read  0
  foreach pin [get_pins -quiet g_tile*.u_tile/* -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      continue
    }
    incr read
    set load [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
    if {$load <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set pin_box  [$iterm getBBox]
    set tile_box [[$iterm getInst] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
    if {$y >= [$tile_box yMax] / double($units) - 0.5} {
      set y [expr {$y + 1.5}]
    } elseif {$y <= [$tile_box yMin] / double($units) + 0.5} {
      set y [expr {$y - 1.5}]
    } else {
      error "global_route: [get_full_name $pin] is on no north or south edge of its tile"
    }
    set name tile_buffer_$index
    insert_buffer -buffer_cell $port_buffer -net $net -location [list $x $y] \
      -buffer_name $name -net_name tile_buffer_net_$index
    set_dont_touch [get_cells $name]
    puts $handle [format "%-40s %6.3f fF  %s at (%.3f, %.3f) um" [get_full_name $pin] $load $name $x $y]
    incr index
  }
  close $handle
  if {$read == 0} {
    error "global_route: no tile output net was read"
  }
  puts "global_route: $index of $read tile outputs over $limit fF got a buffer, see $file"
  return $index
}

set tile_buffers [buffer_tile_outputs $tile_output_load [report_file tile_output_buffers.rpt]]

foreach margin $route_setup_margins {
  route_repair $margin
}

# Legalization and the new route after the last round lengthen some nets
# again: a new route of the top-r14 checkpoint put two pins at 343 and
# 396 ps, over the 320 ps limit. A last electrical repair on the final route
# mends the pins over the limits. With the margins it put 94 buffers on 182
# nets and, with no timing repair after it, chained seven of them on the
# select net of segment 3's phase copy (setup +0.9 to -44.4 ps, run top-r15).
route_electrical 0 0
route_legalize
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [format "global_route: after the last electrical repair, setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

check_placement -verbose
if {$tile_buffers > 0} {
  unset_dont_touch [get_cells tile_buffer_*]
}

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
set paths [report_file global_route_timing.rpt]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $paths

set metrics [report_file global_route_metrics.txt]
set handle  [open $metrics w]
puts $handle [format "overflow         %d"   $overflow]
puts $handle [format "setup_wns_ps     %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "setup_tns_ps     %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "hold_wns_ps      %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $handle
puts [exec cat $metrics]

save_stage $build/9_groute.odb

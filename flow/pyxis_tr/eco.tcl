# ============================================================================
# eco.tcl  Timing repair on the extracted, routed top
# ============================================================================

source flow/pyxis_tr/session.tcl

set ::clock_tree_built 1
open_top $build/10_routed.odb $eco_corners $cts_vts
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set_thread_count $route_threads

# ============================================================================
# Extraction
# ============================================================================

define_process_corner -ext_model_index 0 X

proc extract_routed {name} {
  global rcx_rules eco_corners
  extract_parasitics -ext_model_file $rcx_rules
  set spef [report_file $name.spef]
  write_spef $spef
  foreach corner $eco_corners {
    read_spef -corner [string tolower $corner] $spef
  }
}

extract_routed eco_before

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: before repair, setup %.1f ps at SS, hold %.1f ps at FF" $setup_before $hold_before]

# ============================================================================
# Clock-pin slew
# ============================================================================

# Sign-off holds every clock pin to 60 ps at the typical corner. A leaf of
# a gated phase-cache entry spread over 41 by 25 um gave 61.8 ps after the
# tree (run top-r13), and a BUFx24 in place of its BUFx12f gave 38 ps. The
# driver of each clock net that has a register, clock gate or tile clock
# pin above the target at TT moves one step up the ladder, until none is
# above it or the ladder ends.
proc clock_pin_slew {pin scene} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list [sta::find_scene $scene]] max 0 4])}]
    }
  }
  return $worst
}

proc clock_slew_misses {target} {
  set misses {}
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    set slew [clock_pin_slew $pin tt]
    if {$slew > $target} {
      lappend misses [list $slew $pin]
    }
  }
  return [lsort -real -decreasing -index 0 $misses]
}

proc repair_clock_slew {target ladder rounds} {
  set db [ord::get_db]
  set resized 0
  for {set round 0} {$round < $rounds} {incr round} {
    set misses [clock_slew_misses $target]
    if {[llength $misses] == 0} {
      break
    }
    set drivers {}
    foreach miss $misses {
      set iterm [sta::sta_to_db_pin [lindex $miss 1]]
      foreach term [[$iterm getNet] getITerms] {
        if {[$term isOutputSignal]} {
          dict set drivers [[$term getInst] getName] [$term getInst]
        }
      }
    }
    set stepped 0
    foreach inst [dict values $drivers] {
      set index [lsearch -exact $ladder [[$inst getMaster] getName]]
      if {$index < 0 || $index == [llength $ladder] - 1} {
        puts "eco: clock driver [$inst getName] ([[$inst getMaster] getName]) is not below the ladder's top"
        continue
      }
      $inst swapMaster [$db findMaster [lindex $ladder [expr {$index + 1}]]]
      incr stepped
    }
    puts [format "eco: clock slew round %d, %d pins above %.1f ps at TT (worst %.1f ps at %s), %d drivers resized" \
      $round [llength $misses] $target [lindex $misses 0 0] [get_full_name [lindex $misses 0 1]] $stepped]
    incr resized $stepped
    if {$stepped == 0} {
      break
    }
  }
  return $resized
}

proc worst_clock_slew {} {
  set misses [clock_slew_misses 0.0]
  return [lindex $misses 0]
}

set clock_slew_before [worst_clock_slew]
puts [format "eco: before repair, clock-pin slew %.1f ps at TT at %s" \
  [lindex $clock_slew_before 0] [get_full_name [lindex $clock_slew_before 1]]]

# ============================================================================
# Repair
# ============================================================================

# Cells keep their masters and places unless repair changes them, so only
# new and resized cells move in legalization, and only their nets lose
# their wires.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

set clock_resized [repair_clock_slew $eco_clock_slew_target $clock_driver_ladder $eco_clock_rounds]

if {$setup_before < $eco_setup_margin || $hold_before < $eco_hold_margin || $clock_resized > 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_repair_utilization
  repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_repair_utilization

  set changed {}
  set locked  {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  join_port_groups
  detailed_placement -max_displacement $legal_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: [llength $changed] new or resized cells, [dict size $nets] nets rerouted"
  global_route -end_incremental -congestion_report_file [report_file congestion_eco.rpt]

  detailed_route \
    -droute_end_iter      $route_end_iteration \
    -output_drc           [report_file eco_drc.rpt] \
    -verbose 1

  set violations [drt::detailed_route_num_drvs]
  puts "eco: $violations router violations"
  if {$violations > 0} {
    save_stage $build/11_eco.failed.odb
    error "eco: detailed_route left $violations violations, see [report_file eco_drc.rpt]"
  }

  extract_routed eco_after
} else {
  puts "eco: both margins met, nothing to repair"
}

# ============================================================================
# Figures
# ============================================================================

set metrics [report_file eco_metrics.txt]
set handle  [open $metrics w]
puts $handle [format "setup_wns_before_ps     %.1f" $setup_before]
puts $handle [format "hold_wns_before_ps      %.1f" $hold_before]
puts $handle [format "setup_wns_after_ps      %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "hold_wns_after_ps       %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $handle [format "clock_slew_before_ps    %.1f" [lindex $clock_slew_before 0]]
puts $handle [format "clock_slew_after_ps     %.1f" [lindex [worst_clock_slew] 0]]
puts $handle [format "clock_drivers_resized   %d" $clock_resized]
close $handle
puts [exec cat $metrics]

save_stage $build/11_eco.odb

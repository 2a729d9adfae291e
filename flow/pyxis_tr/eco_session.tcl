# ============================================================================
# eco_session.tcl  Routed top session and incremental reroute for the ECOs
# ============================================================================

source flow/pyxis_tr/session.tcl

# The routed checkpoint with the slow, typical and fast corners, functional
# constraints, propagated clocks and the global router's layers
proc eco_open {odb} {
  global func_sdc eco_corners cts_vts min_routing_layer max_routing_layer clock_layers
  global layer_adjustments route_threads
  set ::clock_tree_built 1
  open_top $odb $eco_corners $cts_vts
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_thread_count $route_threads
  define_process_corner -ext_model_index 0 X
}

# Extraction of the routed layout, read for every corner
proc extract_routed {name} {
  global rcx_rules eco_corners
  extract_parasitics -ext_model_file $rcx_rules
  set spef [report_file $name.spef]
  write_spef $spef
  foreach corner $eco_corners {
    read_spef -corner [string tolower $corner] $spef
  }
}

source flow/pyxis_tr/clock_split.tcl

# ============================================================================
# Incremental reroute
# ============================================================================

# Masters of every instance, taken before a repair
proc eco_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Cells that are new, resized or named in moved are legalized, all others
# stay locked in place; every net on them loses its wires, and the global
# and detailed routers route those nets again. A route with violations
# stops the stage and is kept for debugging. The layout is extracted again.
proc eco_reroute {masters moved tag} {
  global legal_displacement route_end_iteration build
  set block [ord::get_db_block]
  set changed {}
  set locked  {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
        || [lsearch -exact $moved $name] >= 0} {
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
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set destroyed 0
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "$tag: [llength $changed] new, resized or moved cells, [dict size $nets] nets rerouted ($destroyed had wires)"
  global_route -end_incremental -congestion_report_file [report_file congestion_$tag.rpt]

  # The detailed router routes every net that has guides, over the wires it
  # has. In a session of its own the global router writes guides for every
  # net, so the clock ECO's first route of top-r13 met 738,336 violations at
  # 30% of its first pass. A net that kept its wires loses its guides, and
  # only the nets above are routed again (on the routed tile, 5 nets with
  # their wires destroyed gave 40 wires to route, against 76,729 with every
  # guide kept).
  set kept 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [llength [$net getGuides]] > 0} {
      $net clearGuides
      incr kept
    }
  }
  puts "$tag: $kept routed nets keep their wires and lose their guides"

  detailed_route \
    -droute_end_iter $route_end_iteration \
    -output_drc      [report_file ${tag}_drc.rpt] \
    -verbose 1

  set violations [drt::detailed_route_num_drvs]
  puts "$tag: $violations router violations"
  if {$violations > 0} {
    save_stage $build/$tag.failed.odb
    error "$tag: detailed_route left $violations violations, see [report_file ${tag}_drc.rpt]"
  }
  extract_routed ${tag}_after
  return [llength $changed]
}

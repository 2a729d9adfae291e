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

# Masters of every instance, taken before a repair
proc eco_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

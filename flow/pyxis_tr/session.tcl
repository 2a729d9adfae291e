# ============================================================================
# session.tcl  Top-level OpenROAD session with the tile views
# ============================================================================

source flow/common.tcl

# Checkpoint, kit Liberty and the tile's Liberty of the same corners
proc open_top {odb corners vts} {
  global tile_lib
  open_stage $odb $corners $vts
  if {[llength $corners] == 1} {
    read_liberty [dict get $tile_lib [lindex $corners 0]]
    return
  }
  foreach corner $corners {
    read_liberty -corner [string tolower $corner] [dict get $tile_lib $corner]
  }
}

proc top_parasitics {} {
  global min_routing_layer max_routing_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
  estimate_parasitics -placement
}

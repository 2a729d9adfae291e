# ============================================================================
# check_floorplan_top_bad.tcl  Damaged copy of the placed top
# ============================================================================

source flow/common.tcl

# The placed checkpoint unless another is named
set source_file $build/7_placed.odb
if {[info exists ::env(SOURCE_FILE)]} {
  set source_file $::env(SOURCE_FILE)
}
read_db $source_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc tile {index} {
  return [[ord::get_db_block] findInst "g_tile\\\[$index\\\].u_tile"]
}

# ============================================================================
# Tiles
# ============================================================================

# Tiles 0 and 2 trade places.
set first  [tile 0]
set second [tile 2]
lassign [$first getLocation]  first_x first_y
lassign [$second getLocation] second_x second_y
foreach inst [list $first $second] {
  $inst setPlacementStatus PLACED
}
$first  setLocation $second_x $second_y
$second setLocation $first_x $first_y

# Tile 5 stands upright in the south row.
set upright [tile 5]
$upright setPlacementStatus PLACED
$upright setOrient R0

# The last column moves 3 um east, so its channel exceeds 10 um.
foreach index {14 15} {
  set inst [tile $index]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + 3 * $dbu}] $y
}

# ============================================================================
# Pins
# ============================================================================

# An XQ sample moves into the XI band on M4, over the north tiles, and an
# AHB-Lite pin drops to M4.
set die [$block getDieArea]
set top [expr {double([$die yMax]) / $dbu}]
place_pin -pin_name {west_xq[0]} -layer M4 -location [list 0.12 [expr {$top - 20.0}]] -pin_size {0.24 0.024} -force_to_die_boundary
place_pin -pin_name hsel -layer M4 -location [list 100.0 [expr {$top - 0.012}]] -pin_size {0.24 0.024} -force_to_die_boundary

# ============================================================================
# Scan
# ============================================================================

# The first scan flop after scan_in[3] loses its scan input.
set net [[$block findBTerm {scan_in[3]}] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    break
  }
}

write_db $build/check_floorplan_bad.odb

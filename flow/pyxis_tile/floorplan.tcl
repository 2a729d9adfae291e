# ============================================================================
# floorplan.tcl  Tile outline from the synthesized area
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Cell area after the scan swap
# ============================================================================

# Flops are counted as the SDFH cells that the scan stage puts in their place.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size tag]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$tag]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ============================================================================
# Outline
# ============================================================================

# Die width is a multiple of 0.432 um (8 sites, 9 M5 tracks) and die height of
# 0.54 um (2 rows), so that the tile steps cleanly on the top's grid.
set tap_master [$db findMaster $tap_cell]
set tap_area   [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set core_area  [expr {$cell_area / $target_utilization}]

for {set pass 0} {$pass < 2} {incr pass} {
  set core_width  [expr {sqrt($core_area / $aspect_ratio)}]
  set core_height [expr {$core_area / $core_width}]
  set taps        [expr {($core_height / 0.27) * (2 + floor($core_width / $tap_distance))}]
  set core_area   [expr {($cell_area + $taps * $tap_area) / $target_utilization}]
}

set die_width  [expr {0.432 * ceil(($core_width + 2 * $core_margin) / 0.432)}]
set die_height [expr {0.54 * ceil(($core_height + 2 * $core_margin) / 0.54)}]

initialize_floorplan \
  -site     $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

puts [format "floorplan: cell area %.1f um2, die %.3f x %.3f um" $cell_area $die_width $die_height]

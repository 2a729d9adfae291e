# ============================================================================
# slvt_share.tcl  SLVT share of the cells of the whole design
# ============================================================================

set slvt_limit_pct 28.0
set tile_master    pyxis_tile
set tile_count     16

set failures 0
proc report_item {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# ============================================================================
# Layouts
# ============================================================================

# The tile and the top are read into databases of their own, so that the
# tile's cells are counted once and multiplied by its instances.
proc open_layout {file} {
  if {![file readable $file]} {
    puts "FAIL slvt/inputs: $file is missing"
    puts "CHECK FAIL: the share was not counted"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

set top_file  $::env(TOP_LAYOUT)
set tile_file $::env(TILE_LAYOUT)
set top       [open_layout $top_file]
set tile      [open_layout $tile_file]
report_item [expr {[$top getName] eq "pyxis_tr" && [$tile getName] eq $tile_master}] slvt/inputs \
  "[$top getName] from $top_file, [$tile getName] from $tile_file"

# ============================================================================
# Counts by Vt flavour
# ============================================================================

# Cells without a signal pin (fill, decap, taps) are physical only and are
# counted apart. Every other cell must carry a flavour suffix.
proc count_cells {block} {
  set counts [dict create]
  foreach class {logic physical} {
    foreach vt {L R SL SRAM} {
      dict set counts $class $vt 0
    }
  }
  dict set counts blocks {}
  dict set counts unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
      dict lappend counts blocks $name
      continue
    }
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $name -> vt]} {
      dict lappend counts unknown $name
      continue
    }
    set class [expr {$signals ? "logic" : "physical"}]
    dict set counts $class $vt [expr {[dict get $counts $class $vt] + 1}]
  }
  return $counts
}

set top_counts  [count_cells $top]
set tile_counts [count_cells $tile]

set tiles [llength [lsearch -all -exact [dict get $top_counts blocks] $tile_master]]
set other_blocks [lsearch -all -inline -not -exact [dict get $top_counts blocks] $tile_master]
set nested [dict get $tile_counts blocks]
report_item [expr {$tiles == $tile_count && [llength $other_blocks] + [llength $nested] == 0}] slvt/tiles \
  "$tiles instances of $tile_master against $tile_count, [llength $other_blocks] other blocks, [llength $nested] inside the tile"

set unknown [lsort -unique [concat [dict get $top_counts unknown] [dict get $tile_counts unknown]]]
report_item [expr {[llength $unknown] == 0}] slvt/flavours \
  "[llength $unknown] masters without a Vt suffix [lrange $unknown 0 3]"

# ============================================================================
# Whole design
# ============================================================================

puts ""
set flavours {L LVT R RVT SL SLVT SRAM SRAM}
puts [format "%-10s %-6s %10s %10s %12s %8s" class flavour top tile design share]
set totals [dict create logic 0 physical 0]
foreach class {logic physical} {
  foreach vt {L R SL SRAM} {
    set design [expr {[dict get $top_counts $class $vt] + $tiles * [dict get $tile_counts $class $vt]}]
    dict set totals $class [expr {[dict get $totals $class] + $design}]
    dict set designs $class $vt $design
  }
}
foreach class {logic physical} {
  foreach vt {L R SL SRAM} {
    set total [dict get $totals $class]
    set design [dict get $designs $class $vt]
    puts [format "%-10s %-6s %10d %10d %12d %7.1f%%" $class [dict get $flavours $vt] \
      [dict get $top_counts $class $vt] [dict get $tile_counts $class $vt] $design \
      [expr {$total ? 100.0 * $design / $total : 0.0}]]
  }
}
puts ""

set logic [dict get $totals logic]
set slvt  [dict get $designs logic SL]
set share [expr {$logic ? 100.0 * $slvt / $logic : 0.0}]
report_item [expr {$logic > 0 && $share <= $slvt_limit_pct}] slvt/share \
  [format "%.1f%% SLVT (%d of %d cells, top plus %d tiles) against at most %.0f%%, %d physical-only cells apart" \
    $share $slvt $logic $tiles $slvt_limit_pct [dict get $totals physical]]

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
  puts "CHECK FAIL: $failures items"
  exit 1
}
puts "CHECK PASS"

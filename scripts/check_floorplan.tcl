# ============================================================================
# check_floorplan.tcl  Placed block against floorplan and scan targets
# ============================================================================

source flow/common.tcl

set design_file $::env(DESIGN_FILE)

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
# Targets
# ============================================================================

set utilization_target    58.0
set utilization_tolerance 2.0
set chain_limit           1100

# ============================================================================
# Flow settings
# ============================================================================

report_item [expr {abs(100.0 * $target_utilization - $utilization_target) < 0.01}] \
  settings/utilization "target_utilization $target_utilization"
report_item [expr {$min_routing_layer eq "M2" && $max_routing_layer eq "M5"}] \
  settings/routing "$min_routing_layer to $max_routing_layer"
report_item [expr {$pin_layer eq "M5" && $pin_edge eq "south"}] \
  settings/pins "$pin_layer on the $pin_edge edge"
report_item [expr {$supply_pin_layers eq "M5"}] \
  settings/supply "supply pins on $supply_pin_layers"

# ============================================================================
# Design
# ============================================================================

if {[file extension $design_file] eq ".odb"} {
  read_db $design_file
} else {
  foreach file [cell_lefs {LVT RVT SLVT}] {
    read_lef $file
  }
  read_def $design_file
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ============================================================================
# Placement and utilization
# ============================================================================

# Filler and decap cells of a finished layout are kept out of the utilization,
# so that the figure stays the placed one.
set unplaced {}
set cell_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "CORE_SPACER"} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
report_item [expr {[llength $unplaced] == 0}] placement/unplaced \
  "[llength $unplaced] unplaced [lrange $unplaced 0 4]"

set core_area   [expr {[$core dx] * double([$core dy])}]
set utilization [expr {100.0 * $cell_area / $core_area}]
report_item [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] placement/utilization \
  [format "%.1f%% against %.0f +- %.0f%%, fill %.1f%% apart" \
    $utilization $utilization_target $utilization_tolerance [expr {100.0 * $fill_area / $core_area}]]

# ============================================================================
# Pins
# ============================================================================

set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend misplaced "[$bterm getName] (no shape)"
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne $pin_layer || [$box yMin] != [$die yMin]} {
        lappend misplaced "[$bterm getName] ($layer)"
      }
    }
  }
}
report_item [expr {[llength $misplaced] == 0}] pins/edge \
  "[llength $misplaced] signal pins off the $pin_layer spine edge [lrange $misplaced 0 4]"

# Window samples run west to east in bit order
set previous_x -1
set out_of_order {}
for {set bit 0} {[set bterm [$block findBTerm "win_samples\[$bit\]"]] ne "NULL"} {incr bit} {
  set x [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$x xMin] + [$x xMax]) / 2}]
  if {$x <= $previous_x} {
    lappend out_of_order "win_samples\[$bit\]"
  }
  set previous_x $x
}
report_item [expr {$bit > 0 && [llength $out_of_order] == 0}] pins/order \
  "$bit window bits, [llength $out_of_order] out of west-to-east order [lrange $out_of_order 0 4]"

set wrong_supply {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $supply_pin_layers} {
        lappend wrong_supply [$bterm getName]
      }
    }
  }
}
report_item [expr {[llength $wrong_supply] == 0}] pins/supply \
  "[llength [lsort -unique $wrong_supply]] supply pins off $supply_pin_layers"

# ============================================================================
# Scan chain
# ============================================================================

# Scan inputs reached from a net, through any buffers and inverters that
# repair put on the way, and whether the scan output port is reached
proc chain_successors {net} {
  set found {}
  set reaches_out 0
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq $::scan_out_port} {
        set reaches_out 1
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $found $reaches_out]
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend scan_flops [$inst getName]
  } elseif {[string match DFF* $master]} {
    lappend plain_flops [$inst getName]
  }
}
report_item [expr {[llength $plain_flops] == 0}] scan/coverage \
  "[llength $plain_flops] flops without scan [lrange $plain_flops 0 4]"

set chain {}
set stitched 0
set problem ""
set in_term [$block findBTerm $scan_in_port]
set net [expr {$in_term eq "NULL" ? "NULL" : [$in_term getNet]}]
while {$net ne "NULL"} {
  lassign [chain_successors $net] next reaches_out
  if {[llength $next] == 0} {
    set stitched $reaches_out
    if {!$reaches_out} {
      set problem "chain stops after [llength $chain] flops"
    }
    break
  }
  if {[llength $next] > 1} {
    set problem "chain forks after [llength $chain] flops"
    break
  }
  set flop [lindex $next 0]
  if {[lsearch -exact $chain [$flop getName]] >= 0} {
    set problem "chain loops at [$flop getName]"
    break
  }
  lappend chain [$flop getName]
  set net [[$flop findITerm QN] getNet]
}
if {$net eq "NULL" && $problem eq ""} {
  set problem "chain has no net to follow after [llength $chain] flops"
}
report_item $stitched scan/stitched "[llength $chain] flops from $scan_in_port to $scan_out_port $problem"
report_item [expr {[llength $chain] == [llength $scan_flops]}] scan/complete \
  "[llength $chain] of [llength $scan_flops] scan flops on the chain"
report_item [expr {[llength $chain] <= $chain_limit}] scan/length \
  "[llength $chain] flops against at most $chain_limit"

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
  puts "CHECK FAIL: $failures items"
  exit 1
}
puts "CHECK PASS"

# ============================================================================
# check_floorplan_top.tcl  Placed top against floorplan and scan targets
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

set channel_limit_um 10.0
set chain_limit      1200
set chain_count      20
set west_layers_ok   {M4 M6}
set east_layers_ok   {M4 M6}
set north_layers_ok  {M5 M7}
set north_patterns   {h* slot_* scan_* clk rst_n fabric_clk fabric_rst_n}

# ============================================================================
# Flow settings
# ============================================================================

report_item [expr {$min_routing_layer eq "M2" && $max_routing_layer eq "M7"}] \
  settings/routing "$min_routing_layer to $max_routing_layer"
report_item [expr {$west_layers eq $west_layers_ok && $east_layers eq $east_layers_ok && $north_layers eq $north_layers_ok}] \
  settings/pins "west $west_layers, east $east_layers, north $north_layers"

# ============================================================================
# Design
# ============================================================================

read_db $design_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# ============================================================================
# Tiles
# ============================================================================

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    if {[regexp {^g_tile\\?\[(\d+)\\?\]\.u_tile$} [$inst getName] -> index]} {
      dict set tiles $index $inst
    }
  }
}
report_item [expr {[dict size $tiles] == 16}] tiles/count "[dict size $tiles] tiles named g_tile\[t\].u_tile"

# Columns and rows by position: x origins west to east, y origins south to north
set column_starts {}
set row_starts {}
dict for {index inst} $tiles {
  lappend column_starts [[$inst getBBox] xMin]
  lappend row_starts [[$inst getBBox] yMin]
}
set column_starts [lsort -integer -unique $column_starts]
set row_starts    [lsort -integer -unique $row_starts]
report_item [expr {[llength $column_starts] == 8 && [llength $row_starts] == 2}] tiles/rows \
  "[llength $row_starts] rows of [llength $column_starts] columns"

# Tile t of stream t / 4: tiles 0 and 1 in the stream's west column, 2 and 3
# in its east column, the even one north
set misplaced {}
set wrong_orientation {}
dict for {index inst} $tiles {
  set column [lsearch -exact $column_starts [[$inst getBBox] xMin]]
  set row    [lsearch -exact $row_starts [[$inst getBBox] yMin]]
  set stream [expr {$index / 4}]
  set expected_column [expr {2 * $stream + ($index % 4) / 2}]
  set expected_row    [expr {$index % 2 == 0 ? 1 : 0}]
  if {$column != $expected_column || $row != $expected_row} {
    lappend misplaced "tile $index in column $column row $row"
  }
  set expected_orientation [expr {$expected_row ? "R0" : "MX"}]
  if {[$inst getOrient] ne $expected_orientation || ![$inst isFixed]} {
    lappend wrong_orientation "tile $index [$inst getOrient] [$inst getPlacementStatus]"
  }
}
report_item [expr {[llength $misplaced] == 0 && [dict size $tiles] == 16}] tiles/columns \
  "[llength $misplaced] tiles out of stream order [lrange $misplaced 0 3]"
report_item [expr {[llength $wrong_orientation] == 0 && [dict size $tiles] == 16}] tiles/orientation \
  "[llength $wrong_orientation] tiles not fixed R0 north and MX south [lrange $wrong_orientation 0 3]"

# Gaps between neighbours in each row
set widest 0
set overlaps 0
foreach row $row_starts {
  set boxes {}
  dict for {index inst} $tiles {
    set box [$inst getBBox]
    if {[$box yMin] == $row} {
      lappend boxes [list [$box xMin] [$box xMax]]
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    set gap [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 1]}]
    set widest [expr {max($widest, $gap)}]
    if {$gap <= 0} {
      incr overlaps
    }
  }
}
report_item [expr {$widest <= $channel_limit_um * $dbu && $overlaps == 0 && [llength $column_starts] == 8}] tiles/channels \
  "widest channel [um $widest] um against $channel_limit_um um, $overlaps touching"

# No standard cell inside a tile
set inside {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  dict for {index tile} $tiles {
    set tile_box [$tile getBBox]
    if {[$box xMax] > [$tile_box xMin] && [$box xMin] < [$tile_box xMax] &&
        [$box yMax] > [$tile_box yMin] && [$box yMin] < [$tile_box yMax]} {
      lappend inside [$inst getName]
    }
  }
}
report_item [expr {[llength $inside] == 0}] tiles/keepout "[llength $inside] cells inside a tile [lrange $inside 0 3]"

# ============================================================================
# Pins
# ============================================================================

# Edge, layers and vertical or horizontal span of a list of ports
proc pin_side {bterms edge layers} {
  global die
  set off {}
  set low  ""
  set high ""
  foreach bterm $bterms {
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
      lappend off "[$bterm getName] (no shape)"
      continue
    }
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        switch $edge {
          west  { set on [expr {[$box xMin] == [$die xMin]}]; set along [expr {([$box yMin] + [$box yMax]) / 2}] }
          east  { set on [expr {[$box xMax] == [$die xMax]}]; set along [expr {([$box yMin] + [$box yMax]) / 2}] }
          north { set on [expr {[$box yMax] == [$die yMax]}]; set along [expr {([$box xMin] + [$box xMax]) / 2}] }
        }
        if {!$on || $layer ni $layers} {
          lappend off "[$bterm getName] ($layer)"
        }
        set low  [expr {$low eq "" ? $along : min($low, $along)}]
        set high [expr {$high eq "" ? $along : max($high, $along)}]
      }
    }
  }
  return [list $off $low $high]
}

proc ports_like {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    regsub -all {\\} $name {} name
    regsub {\[\d+\]$} $name {} base
    if {[string match $pattern $base]} {
      lappend found $bterm
    }
  }
  return $found
}

# The tiles block M1 to M5, so a west or east pin on a lower layer than M6
# must lie between the tile rows.
set spine_low  ""
set spine_high ""
dict for {index inst} $tiles {
  set box [$inst getBBox]
  if {[$box yMin] == [lindex $row_starts 0]} {
    set spine_low [expr {$spine_low eq "" ? [$box yMax] : max($spine_low, [$box yMax])}]
  } else {
    set spine_high [expr {$spine_high eq "" ? [$box yMin] : min($spine_high, [$box yMin])}]
  }
}

proc pins_over_tiles {bterms low high} {
  if {$low eq "" || $high eq ""} {
    return [list "tile rows not found"]
  }
  set over {}
  foreach bterm $bterms {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in {M6 M7}} {
          continue
        }
        if {[$box yMin] < $low || [$box yMax] > $high} {
          lappend over "[$bterm getName] ($layer over a tile)"
        }
      }
    }
  }
  return $over
}

# West and east pins sit on their edge, each stream in a band of its own,
# XI, XQ, YI and YQ from north to south
foreach side {west east} {
  set layers [set ${side}_layers_ok]
  lassign [pin_side [ports_like ${side}_*] $side $layers] off
  set problems [concat $off [pins_over_tiles [ports_like ${side}_*] $spine_low $spine_high]]
  set previous_low ""
  foreach stream {xi xq yi yq} {
    set bterms [ports_like ${side}_$stream]
    lassign [pin_side $bterms $side $layers] stream_off low high
    if {[llength $bterms] != 256} {
      lappend problems "${side}_$stream has [llength $bterms] bits"
      continue
    }
    if {$previous_low ne "" && $high >= $previous_low} {
      lappend problems "${side}_$stream overlaps or lies north of the stream before it"
    }
    set previous_low $low
  }
  report_item [expr {[llength $problems] == 0}] pins/$side \
    "[llength $problems] problems on the $side edge [lrange $problems 0 3]"
}

set north_ports {}
foreach pattern $north_patterns {
  lappend north_ports {*}[ports_like $pattern]
}
lassign [pin_side $north_ports north $north_layers_ok] off
report_item [expr {[llength $off] == 0 && [llength $north_ports] > 0}] pins/north \
  "[llength $north_ports] ports, [llength $off] off the north edge or $north_layers_ok [lrange $off 0 3]"

set unplaced_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {SIGNAL CLOCK} && [llength [$bterm getBPins]] == 0} {
    lappend unplaced_ports [$bterm getName]
  }
}
report_item [expr {[llength $unplaced_ports] == 0}] pins/placed "[llength $unplaced_ports] ports without a pin"

# ============================================================================
# Scan chains
# ============================================================================

set handle [open $tile_netlist]
set tile_chain [regexp -all -line {^\s*(DFFHQN|SDFH)x\d_ASAP7_75t_\w+\s} [read $handle]]
close $handle

# Scan inputs reached from a net through buffers and inverters, and the scan
# output ports that it reaches
proc chain_successors {net} {
  set found {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ($master eq $::tile_master && $pin eq "scan_in")} {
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
  return [list $found $ports]
}

proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set net [[[$driver getInst] findITerm [expr {[string match ICG* [[[$driver getInst] getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return ""
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend scan_flops $inst
  } elseif {[string match DFFHQ* $master]} {
    lappend plain_flops [$inst getName]
  }
}
report_item [expr {[llength $plain_flops] == 0}] scan/coverage \
  "[llength $plain_flops] flops without scan [lrange $plain_flops 0 3]"

proc port_term {name index} {
  foreach candidate [list "$name\[$index\]" "$name\\\[$index\\\]"] {
    set bterm [[ord::get_db_block] findBTerm $candidate]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  return NULL
}

set on_chain {}
set broken {}
set mixed {}
set longest 0
set tiles_on_chains 0
for {set index 0} {$index < $chain_count} {incr index} {
  set in_term [port_term scan_in $index]
  set want    [port_term scan_out $index]
  if {$in_term eq "NULL" || $want eq "NULL"} {
    lappend broken "chain $index has no ports"
    continue
  }
  set net [$in_term getNet]
  set length 0
  set sources {}
  set problem ""
  while {$net ne "NULL"} {
    lassign [chain_successors $net] next ports
    if {[llength $next] == 0} {
      if {[$want getName] ni $ports} {
        set problem "stops after $length flops"
      }
      break
    }
    if {[llength $next] > 1} {
      set problem "forks after $length flops"
      break
    }
    set inst [lindex $next 0]
    if {[dict exists $on_chain $inst]} {
      set problem "meets [$inst getName] twice"
      break
    }
    dict set on_chain $inst $index
    if {[[$inst getMaster] getName] eq $tile_master} {
      incr length $tile_chain
      incr tiles_on_chains
      dict set sources clk 1
      set net [[$inst findITerm scan_out] getNet]
    } else {
      incr length
      dict set sources [clock_source $inst] 1
      set net [[$inst findITerm QN] getNet]
    }
  }
  if {$net eq "NULL" && $problem eq ""} {
    set problem "has no net after $length flops"
  }
  if {$problem ne ""} {
    lappend broken "chain $index $problem"
  }
  if {[dict size $sources] > 1} {
    lappend mixed "chain $index ([dict keys $sources])"
  }
  set longest [expr {max($longest, $length)}]
}
report_item [expr {[llength $broken] == 0}] scan/stitched \
  "[llength $broken] of $chain_count chains broken [lrange $broken 0 3]"
set missing [expr {[llength $scan_flops] + [dict size $tiles] - [dict size $on_chain]}]
report_item [expr {$missing == 0}] scan/complete \
  "[dict size $on_chain] of [expr {[llength $scan_flops] + [dict size $tiles]}] scan flops and tiles on a chain"
report_item [expr {[llength $mixed] == 0}] scan/domains "[llength $mixed] chains mix clocks [lrange $mixed 0 3]"
report_item [expr {$longest <= $chain_limit}] scan/length "longest chain $longest flops against at most $chain_limit"

# ============================================================================
# Verdict
# ============================================================================

if {$failures} {
  puts "CHECK FAIL: $failures items"
  exit 1
}
puts "CHECK PASS"

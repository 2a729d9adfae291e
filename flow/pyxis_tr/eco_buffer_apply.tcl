# ============================================================================
# eco_buffer_apply.tcl  Buffers of the buffer ECO and their route
# ============================================================================

source flow/pyxis_tr/eco_session.tcl

set eco_input  [expr {[info exists ::env(ECO_BUFFER_INPUT)] ? $::env(ECO_BUFFER_INPUT) : "11_eco_vt"}]
set eco_output [expr {[info exists ::env(ECO_BUFFER_OUTPUT)] ? $::env(ECO_BUFFER_OUTPUT) : "12_eco_route"}]
set eco_tag    [expr {[info exists ::env(ECO_BUFFER_TAG)] ? $::env(ECO_BUFFER_TAG) : "eco_buffer"}]

eco_open $build/$eco_input.odb
set block   [ord::get_db_block]
set units   [$block getDbUnitsPerMicron]
set masters [eco_masters]

set targets {}
set handle [open [report_file ${eco_tag}_nets.txt]]
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 2} {
    error "eco_buffer: unparsed line of [report_file ${eco_tag}_nets.txt]: $line"
  }
  dict set targets {*}$line
}
close $handle

set holds {}
set handle [open [report_file ${eco_tag}_holds.txt]]
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 2} {
    error "eco_buffer: unparsed line of [report_file ${eco_tag}_holds.txt]: $line"
  }
  dict set holds {*}$line
}
close $handle

# ============================================================================
# Buffers
# ============================================================================

# A net that a tile pin drives gets its buffer 1.5 um outside the tile's
# edge; any other net at the middle between its driver and its loads.
proc pin_centre {iterm} {
  global units
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# The group whose region holds the spot (x, y) takes the cell
proc join_region_at {inst x y} {
  global block units
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x * $units >= [$box xMin] && $x * $units <= [$box xMax]
          && $y * $units >= [$box yMin] && $y * $units <= [$box yMax]} {
        $group addInst $inst
        return [$group getName]
      }
    }
  }
  return ""
}

# insert_buffer -location legalizes at once, and only a placement command
# builds the legalizer's grid (SIGFPE in dpl::Opendp::pointOffMacro
# without it, run top-r19); check_placement builds it and moves nothing.
check_placement
set index 0
foreach {name origin} $targets {
  set db_net [$block findNet $name]
  if {$db_net eq "NULL"} {
    error "eco_buffer: no net $name in the layout"
  }
  set driver {}
  set loads  {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$db_net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && $driver eq ""} {
      set driver $bterm
    } else {
      lappend loads $bterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    error "eco_buffer: $name has no driving cell or no load"
  }
  lassign [pin_centre $driver] x y
  set inst [expr {[string match *dbITerm* $driver] ? [$driver getInst] : "NULL"}]
  if {$inst ne "NULL" && [[$inst getMaster] getType] eq "BLOCK"} {
    set tile [$inst getBBox]
    if {$y >= [$tile yMax] / double($units) - 0.5} {
      set y [expr {$y + 1.5}]
    } elseif {$y <= [$tile yMin] / double($units) + 0.5} {
      set y [expr {$y - 1.5}]
    } else {
      error "eco_buffer: the driver of $name is on no north or south edge of its tile"
    }
  } else {
    set sx 0.0
    set sy 0.0
    foreach load $loads {
      lassign [pin_centre $load] lx ly
      set sx [expr {$sx + $lx}]
      set sy [expr {$sy + $ly}]
    }
    set x [expr {($x + $sx / [llength $loads]) / 2.0}]
    set y [expr {($y + $sy / [llength $loads]) / 2.0}]
  }
  insert_buffer -buffer_cell $port_buffer -net [get_nets $name] -location [list $x $y] \
    -buffer_name ${eco_tag}_$index -net_name ${eco_tag}_net_$index
  # The new buffer drives the net, and its driver the new one. A buffer
  # whose spot lies in a port region joins it, or legalization takes it out
  # of the region: g_tile[14] scan_out's buffer went 19 um west of its pin
  # in a first run.
  set buffer {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || [[$buffer getMaster] getName] ne $port_buffer} {
    error "eco_buffer: no new buffer drives $name"
  }
  set joined [join_region_at $buffer $x $y]
  puts [format "eco_buffer: %s on %s (%s) at (%.2f, %.2f) um%s" [$buffer getName] $name $origin $x $y \
    [expr {$joined eq "" ? "" : ", in $joined"}]]
  incr index
}

# Delay cells ahead of the hold misses' endpoints
foreach {name cell} $holds {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $pin] != 1} {
    error "eco_buffer: no single pin $name"
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [pin_centre $iterm] x y
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    set tile [[$iterm getInst] getBBox]
    set y [expr {$y >= [$tile yMax] / double($units) - 0.5 ? $y + 1.5 : $y - 1.5}]
  }
  insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
    -buffer_name ${eco_tag}_hold_$index -net_name ${eco_tag}_hold_net_$index
  set buffer [[[sta::sta_to_db_pin $pin] getNet] getITerms]
  set joined ""
  foreach iterm $buffer {
    if {[$iterm isOutputSignal]} {
      set joined [join_region_at [$iterm getInst] $x $y]
    }
  }
  puts [format "eco_buffer: %s ahead of %s at (%.2f, %.2f) um%s" $cell $name $x $y \
    [expr {$joined eq "" ? "" : ", in $joined"}]]
  incr index
}

# ============================================================================
# Legalization and route guides
# ============================================================================

# Guides of a net as plain values, and back
proc guide_values {net} {
  set values {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend values [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper]]
  }
  return $values
}

proc restore_guides {net values} {
  $net clearGuides
  foreach value $values {
    lassign $value layer via_layer x0 y0 x1 y1 congested jumper
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsJumper $jumper
  }
}

# Every wire is routed again, but only the nets of the new cells get new
# guides: the others keep those of the route stage, which their wires
# followed, so that the detailed router lays them out as before and a pin
# that the last route left under a limit stays there. A new global route of
# every net (top-r20) moved place23716/A from under 304 ps to 337.5 ps. An
# incremental route of the new nets alone stalls: on top-r17, 14 buffers
# left 265 violations over 24 passes, and on top-r14 30 buffers with the
# 874 nets that pass over them left 5,516 after the first pass, against
# wires that the router may not move (runs/eco-route.rst).
if {$index > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $legal_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets of the new cells
  set new_nets {}
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set new_nets [$net getName] 1
      }
    }
  }

  set saved {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $new_nets [$net getName]]} {
      dict set saved [$net getName] [guide_values $net]
    }
  }

  pin_access
  global_route \
    -congestion_iterations  $congestion_iterations \
    -congestion_report_file [report_file congestion_${eco_tag}.rpt] \
    -allow_congestion

  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    if {[dict exists $saved [$net getName]]} {
      restore_guides $net [dict get $saved [$net getName]]
    }
  }
  puts "eco_buffer: $index buffers, [dict size $new_nets] nets with new guides, $destroyed nets lose their wires"
} else {
  puts "eco_buffer: nothing to buffer, the route stands"
}

set metrics [report_file ${eco_tag}_metrics.txt]
set handle  [open $metrics w]
puts $handle [format "buffers               %d"   $index]
close $handle
puts [exec cat $metrics]

save_stage $build/$eco_output.odb

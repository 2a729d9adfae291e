# ============================================================================
# eco_buffer.tcl  Buffers at the last electrical misses, and a new route
# ============================================================================

# The threshold-voltage ECO can make a driver faster but cannot shorten a
# wire, and no cell can be swapped at a tile output. On the extracted route
# of top-r19, after that ECO, place23433/A read 368.7 ps (limit 320 ps, a
# BUFx3 over 178 um) and g_tile[14] scan_out 6.34 fF (limit 5 fF). This
# stage puts a buffer on each net that is still near a limit: a tile output
# whose net, every pin included, reads over eco_tile_output_load, and a net
# with a pin over the slew limit less eco_slew_margin, or a driver over its
# capacitance limit. The new cells are legalized with every other cell
# locked.
#
# The incremental detailed route of such a change did not converge on the
# top (14 buffers of a trial on top-r17: 318 violations after the first
# pass, 265 from the third to the 24th). Every signal and clock wire is
# therefore taken out and the whole design is routed again from a new
# global route, as the route stage does; the detailed route runs in a stage
# of its own (detail_route.tcl on 12_eco_route), and the threshold-voltage
# ECO runs again on its result.

source flow/pyxis_tr/eco_session.tcl

# Two rounds run this stage (ECO_BUFFER_INPUT, ECO_BUFFER_OUTPUT and
# ECO_BUFFER_TAG for its reports): 11_eco_vt to 12_eco_route, and
# 13_eco_vt to 14_eco_route.
set eco_input  [expr {[info exists ::env(ECO_BUFFER_INPUT)] ? $::env(ECO_BUFFER_INPUT) : "11_eco_vt"}]
set eco_output [expr {[info exists ::env(ECO_BUFFER_OUTPUT)] ? $::env(ECO_BUFFER_OUTPUT) : "12_eco_route"}]
set eco_tag    [expr {[info exists ::env(ECO_BUFFER_TAG)] ? $::env(ECO_BUFFER_TAG) : "eco_buffer"}]

eco_open $build/$eco_input.odb
set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set masters [eco_masters]
extract_routed ${eco_tag}_before

set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before  [sta::time_sta_ui [sta::worst_slack_cmd min]]

# ============================================================================
# Targets
# ============================================================================

# Lines of report_check_types: pin, limit, value, slack, (VIOLATED)
proc violators {report} {
  set pins {}
  set section {}
  foreach line [split $report \n] {
    set line [string trim $line]
    if {$line in {"max slew" "max capacitance" "max fanout"}} {
      set section $line
    } elseif {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> pin limit value slack]} {
      if {$section eq ""} {
        error "eco_buffer: a violator outside a section: $line"
      }
      lappend pins [list $section $pin $limit $value]
    } elseif {[string match "*VIOLATED*" $line]} {
      error "eco_buffer: unparsed line of report_check_types: $line"
    }
  }
  return $pins
}

set targets {}
set listing [open [report_file ${eco_tag}_targets.rpt] w]

# Tile outputs near the load limit
foreach pin [get_pins -quiet g_tile*.u_tile/* -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    continue
  }
  set load [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
  if {$load > $eco_tile_output_load} {
    dict set targets [[sta::sta_to_db_net $net] getName] [get_full_name $pin]
    puts $listing [format "tile output  %-40s %6.3f fF" [get_full_name $pin] $load]
  }
}

# Pins near the slew limit: the design's limit is lowered below the kit's
# (eco_slew_limit) by eco_slew_margin. A limit changes no timing, and the
# session times nothing after it but the slack of the new route.
set slew_limit [expr {$eco_slew_limit * (1.0 - $eco_slew_margin / 100.0)}]
set_max_transition $slew_limit [current_design]
# The report goes to a file: report_check_types returns nothing.
set checks [report_file ${eco_tag}_checks.rpt]
report_check_types -max_slew -max_capacitance -violators > $checks
set handle [open $checks]
set report [read $handle]
close $handle
puts $listing "report_check_types at a design slew limit of $slew_limit ps, see $checks"
set entries [violators $report]
if {[string match "*VIOLATED*" $report] && [llength $entries] == 0} {
  error "eco_buffer: no violator read from $checks"
}
foreach entry $entries {
  lassign $entry section name limit value
  # A name in the report is a pin or, for an output, a port.
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $pin] == 1} {
    set db_net [[sta::sta_to_db_pin $pin] getNet]
  } else {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "eco_buffer: no single pin or port $name"
    }
    set db_net [$bterm getNet]
  }
  if {$db_net eq "NULL"} {
    error "eco_buffer: no net on $name"
  }
  set db_name [$db_net getName]
  if {![dict exists $targets $db_name]} {
    dict set targets $db_name $name
    puts $listing [format "%-12s %-40s %s against %s" $section $name $value $limit]
  }
}
close $listing
puts "eco_buffer: [dict size $targets] nets to buffer, see [report_file ${eco_tag}_targets.rpt]"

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

# ============================================================================
# Legalization and a new route
# ============================================================================

# The port regions take no new cell: joining them again would pull in the
# scan-input cells that the route stage took out.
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

  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco_buffer: $index buffers, $destroyed nets lose their wires"
  pin_access
  global_route \
    -congestion_iterations  $congestion_iterations \
    -congestion_report_file [report_file congestion_${eco_tag}.rpt] \
    -allow_congestion
  estimate_parasitics -global_routing
} else {
  puts "eco_buffer: nothing to buffer, the route stands"
}

set metrics [report_file ${eco_tag}_metrics.txt]
set handle  [open $metrics w]
puts $handle [format "setup_wns_before_ps   %.1f" $setup_before]
puts $handle [format "hold_wns_before_ps    %.1f" $hold_before]
puts $handle [format "buffers               %d"   $index]
puts $handle [format "setup_wns_groute_ps   %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "hold_wns_groute_ps    %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $handle
puts [exec cat $metrics]

save_stage $build/$eco_output.odb

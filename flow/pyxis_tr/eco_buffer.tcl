# ============================================================================
# eco_buffer.tcl  Nets of the buffer ECO on the extracted route
# ============================================================================

# The threshold-voltage ECO can make a driver faster but cannot shorten a
# wire, and no cell can be swapped at a tile output. On the extracted route
# of top-r19, after that ECO, place23433/A read 368.7 ps (limit 320 ps, a
# BUFx3 over 178 um) and g_tile[14] scan_out 6.34 fF (limit 5 fF). A net
# that is still near a limit gets a buffer: a tile output whose net, every
# pin included, reads over eco_tile_output_loads, and a net with a pin over
# the slew limit less eco_slew_margins, or a driver over its capacitance
# limit. This session lists them; eco_buffer_apply.tcl puts the buffers in.

source flow/pyxis_tr/eco_session.tcl

# Two rounds run this stage (ECO_BUFFER_INPUT, and ECO_BUFFER_TAG for its
# reports): on 11_eco_vt and on 13_eco_vt.
set eco_input  [expr {[info exists ::env(ECO_BUFFER_INPUT)] ? $::env(ECO_BUFFER_INPUT) : "11_eco_vt"}]
set eco_tag    [expr {[info exists ::env(ECO_BUFFER_TAG)] ? $::env(ECO_BUFFER_TAG) : "eco_buffer"}]

# The round is the number that ends the tag (eco_buffer, eco_buffer2)
set eco_round  [expr {[regexp {([0-9]+)$} $eco_tag -> number] ? $number : 1}]
set eco_slew_margin      [lindex $eco_slew_margins [expr {$eco_round - 1}]]
set eco_tile_output_load [lindex $eco_tile_output_loads [expr {$eco_round - 1}]]
set eco_buffer_hold_margin [lindex $eco_buffer_hold_margins [expr {$eco_round - 1}]]
if {$eco_slew_margin eq "" || $eco_tile_output_load eq "" || $eco_buffer_hold_margin eq ""} {
  error "eco_buffer: no margin for round $eco_round"
}

eco_open $build/$eco_input.odb
set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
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
# ============================================================================
# Hold misses
# ============================================================================

# A hold slack that the threshold-voltage ECO left under the round's margin
# gets a delay cell ahead of its endpoint: the smallest whose delay at FF
# covers it, where the endpoint's setup slack covers twice that delay and
# the setup guard.
set holds {}
set ends [find_timing_paths -path_delay min -group_path_count $eco_vt_paths \
  -endpoint_path_count 1 -slack_max $eco_buffer_hold_margin]

# Every path end is read before any other timing query, which rebuilds the
# paths under them (a setup query between two reads stopped the first run
# with SIGSEGV in sta::Properties::getProperty).
set misses {}
foreach end $ends {
  lappend misses [get_full_name [get_property $end endpoint]] [get_property $end slack]
}
foreach {name slack} $misses {
  set need [expr {$eco_buffer_hold_margin - $slack}]
  foreach {cell delay} $eco_hold_cells {
    if {$delay >= $need} {
      break
    }
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  set setup [expr {[llength $pin] == 1 ? [get_property $pin slack_max] : ""}]
  if {![string is double -strict $setup] || $setup < 2.0 * $delay + $eco_setup_guard} {
    puts $listing [format "hold left    %-40s %6.1f ps, setup %s ps" $name $slack $setup]
    continue
  }
  dict set holds $name $cell
  puts $listing [format "hold         %-40s %6.1f ps, setup %.1f ps, %s" $name $slack $setup $cell]
}

close $listing
puts "eco_buffer: [dict size $targets] nets to buffer and [dict size $holds] hold misses, see [report_file ${eco_tag}_targets.rpt]"

# The apply session reads the nets in this order. Extraction rewrites the
# session's wires, so the buffers go in from the routed checkpoint in a
# session of its own (eco_buffer_apply.tcl).
set handle [open [report_file ${eco_tag}_nets.txt] w]
foreach {name origin} $targets {
  puts $handle [list $name $origin]
}
close $handle
set handle [open [report_file ${eco_tag}_holds.txt] w]
foreach {name cell} $holds {
  puts $handle [list $name $cell]
}
close $handle

set metrics [report_file ${eco_tag}_before.txt]
set handle  [open $metrics w]
puts $handle [format "setup_wns_before_ps   %.1f" $setup_before]
puts $handle [format "hold_wns_before_ps    %.1f" $hold_before]
puts $handle [format "targets               %d"   [dict size $targets]]
puts $handle [format "hold_targets          %d"   [dict size $holds]]
close $handle
puts [exec cat $metrics]

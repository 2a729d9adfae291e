# ============================================================================
# report_clock.tcl  Port-register arrivals and boundary hold
# ============================================================================

source flow/pyxis_tr/session.tcl

# One corner a session, as sign-off times them
set corner $::env(CORNER)
set tag    [string tolower $corner]

open_top $build/8_cts.odb $corner {LVT RVT SLVT}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
top_parasitics
report_worst_slack -max

# ============================================================================
# Port-register arrivals
# ============================================================================

proc clock_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    foreach cell [get_cells $pattern] {
      foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] == 0} {
    error "report_clock: no register matches $patterns"
  }
  return $pins
}

set groups [dict create \
  west $west_port_registers \
  east $east_port_registers \
  slot $slot_port_registers]

set all_arrivals {}
dict for {group patterns} $groups {
  set arrivals {}
  foreach pin [clock_pins $patterns] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  dict set group_arrivals $group $arrivals
  set all_arrivals [concat $all_arrivals $arrivals]
}
set mean [expr {[tcl::mathop::+ {*}$all_arrivals] / [llength $all_arrivals]}]

set lines {}
lappend lines [format "corner                %s" $corner]
lappend lines [format "port_register_mean_ps %.1f" $mean]
set worst 0.0
dict for {group arrivals} $group_arrivals {
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set worst [expr {max($worst, abs($low - $mean), abs($high - $mean))}]
  lappend lines [format "%-5s registers %5d  arrival %.1f to %.1f ps" $group [llength $arrivals] $low $high]
}
lappend lines [format "port_register_offset_ps %.1f  (limit %.1f)" $worst $port_skew_limit]

# ============================================================================
# Clock-pin slew
# ============================================================================

set slew 0.0
set slew_pin ""
foreach pin [get_pins -hierarchical */CLK] {
  set value [get_property $pin slew_max_rise]
  if {$value > $slew} {
    set slew $value
    set slew_pin [get_full_name $pin]
  }
}
lappend lines [format "clock_pin_slew_ps     %.1f  (limit %.1f at TT)  at %s" $slew $clock_slew_limit $slew_pin]

# ============================================================================
# Tile boundary
# ============================================================================

# Tile outputs into top registers, and top paths into the tile inputs
set tile_outputs [get_pins -of_objects [get_cells g_tile*] -filter "direction == output"]
set tile_inputs  [get_pins -of_objects [get_cells g_tile*] -filter "direction == input && is_clock == 0"]

foreach {name option pins} [list tile_to_spine -through $tile_outputs spine_to_tile -to $tile_inputs] {
  foreach delay {min max} {
    set path [lindex [find_timing_paths -path_delay $delay $option $pins -group_path_count 1] 0]
    if {$path eq ""} {
      error "report_clock: no $delay path for $name"
    }
    set label [expr {$delay eq "min" ? "hold" : "setup"}]
    lappend lines [format "%-13s %-5s slack %7.1f ps  at %s" $name $label \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}

set handle [open [report_file clock_$tag.txt] w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

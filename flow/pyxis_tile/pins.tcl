# ============================================================================
# pins.tcl  Signal pins along the spine edge
# ============================================================================

# Port names of a bus in bit order, found by pattern
proc port_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set index 0
    regexp {\[(\d+)\]$} $name -> index
    lappend names [list $index $name]
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $names] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

proc byte_of {bits index} {
  return [lrange $bits [expr {8 * $index}] [expr {8 * $index + 7}]]
}

# ============================================================================
# Pin order, west to east
# ============================================================================

# Sample w of the window sits in slot w. Output m reads samples m to m + 3, so
# it sits between samples m + 1 and m + 2. Controls and the Gardner sum sit in
# the middle, where the coefficient select and the clock fan out.
set samples  [port_bits win_samples*]
set results  [port_bits res_samples*]
set controls [concat [port_bits clk] [port_bits rst_n] [port_bits win_valid] \
                     [port_bits win_phase*] [port_bits win_preamble] \
                     [port_bits scan_en] [port_bits res_valid]]
set gardner  [concat [port_bits ted_valid] [port_bits ted_error*]]

set sample_count [expr {[llength $samples] / 8}]
set output_count [expr {[llength $results] / 8}]
set middle       [expr {$sample_count / 2}]

set order [port_bits scan_in]
for {set sample 0} {$sample < $sample_count} {incr sample} {
  lappend order {*}[byte_of $samples $sample]
  set output [expr {$sample - 1}]
  if {$output >= 0 && $output < $output_count} {
    lappend order {*}[byte_of $results $output]
  }
  if {$sample == $middle} {
    lappend order {*}$controls {*}$gardner
  }
}
lappend order {*}[port_bits scan_out]

set placed [lsort $order]
foreach port [get_ports *] {
  if {[lsearch -sorted $placed [get_full_name $port]] < 0} {
    error "pins: port [get_full_name $port] has no place in the pin order"
  }
}

# ============================================================================
# Placement on M5 tracks
# ============================================================================

set track_pitch  0.048
set track_offset 0.012
set edge_gap     [expr {2 * $core_margin}]

set first_track [expr {int(ceil(($edge_gap - $track_offset) / $track_pitch))}]
set last_track  [expr {int(floor(($die_width - $edge_gap - $track_offset) / $track_pitch))}]
set step        [expr {double($last_track - $first_track) / ([llength $order] - 1)}]
if {$step < 2.0} {
  error "pins: [llength $order] pins need at least two M5 tracks each"
}

set index 0
foreach name $order {
  set track [expr {$first_track + int(round($index * $step))}]
  set x [expr {$track_offset + $track * $track_pitch}]
  place_pin -pin_name $name -layer $pin_layer \
    -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length] \
    -force_to_die_boundary
  incr index
}

[[ord::get_db_block] findBTerm $clock_port] setSigType CLOCK

# ============================================================================
# eco_vt.tcl  Threshold-voltage swaps on the extracted, routed top
# ============================================================================

# The LVT, RVT and SLVT cells of the kit differ only in their implant
# layers: size, pins and blockages are the same. A swap between them leaves
# every wire as it is, so this stage needs no placement and no route. Setup
# misses get faster cells (RVT to LVT, LVT to SLVT) where the hold slack
# allows; hold misses get slower ones (SLVT to LVT, LVT to RVT) where the
# setup slack allows. A swap that leaves a pin of its cell with a new miss
# of the other kind is undone.

source flow/pyxis_tr/eco_session.tcl

# The stage runs on the detailed route and again after the buffer ECO's
# new route (ECO_VT_INPUT, ECO_VT_TAG for its reports).
set eco_vt_input [expr {[info exists ::env(ECO_VT_INPUT)] ? $::env(ECO_VT_INPUT) : "10_routed"}]
set eco_vt_tag   [expr {[info exists ::env(ECO_VT_TAG)] ? $::env(ECO_VT_TAG) : "eco_vt"}]

eco_open $build/$eco_vt_input.odb
set masters [eco_masters]
extract_routed ${eco_vt_tag}_before

proc worst_setup {} { return [sta::time_sta_ui [sta::worst_slack_cmd max]] }
proc worst_hold  {} { return [sta::time_sta_ui [sta::worst_slack_cmd min]] }

set setup_before [worst_setup]
set hold_before  [worst_hold]
set clock_before [worst_clock_slew tt]
puts [format "eco_vt: before, setup %.1f ps, hold %.1f ps (worst of SS, TT and FF)" $setup_before $hold_before]

# ============================================================================
# Helpers
# ============================================================================

set faster {R L L SL}
set slower {SL L L R}

# The cell of the other threshold voltage, or "" if there is none
proc vt_target {cell order} {
  set ref [get_property $cell ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $ref -> base vt]} {
    return ""
  }
  if {![dict exists $order $vt]} {
    return ""
  }
  set name ${base}_ASAP7_75t_[dict get $order $vt]
  set lib_cells [get_lib_cells -quiet */$name]
  if {[llength $lib_cells] == 0} {
    return ""
  }
  return [lindex $lib_cells 0]
}

# Worst slack of a cell's pins, max or min; a cell with no timed pin reads
# a large number
proc cell_slack {cell which} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_$which]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Cells on the data paths of the path ends, in order, without macros and
# clock gates. With propagated clocks a path's points begin with its launch
# clock's tree, which is left out: a tree buffer slowed for one path's hold
# delays the capture of others (a trial on the tree's estimate lost 1.5 ps
# of hold that way).
proc path_cells {ends skip_endpoint} {
  set cells {}
  set names {}
  foreach end $ends {
    set points [get_property $end points]
    if {$skip_endpoint} {
      set points [lrange $points 0 end-1]
    }
    set start [get_full_name [get_property $end startpoint]]
    set first [lsearch -exact [lmap point $points {get_full_name [get_property $point pin]}] $start]
    if {$first < 0} {
      error "eco_vt: start point $start is not on its own path"
    }
    foreach point [lrange $points $first end] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set ref  [get_property $cell ref_name]
      if {$ref eq $::tile_master || [string match ICG* $ref] || [dict exists $names $name]} {
        continue
      }
      dict set names $name 1
      lappend cells $cell
    }
  }
  return $cells
}

# Swaps a cell; returns the cell, its old Liberty cell and its pins' worst
# slack of the kind named before the swap
proc swap {cell lib_cell which} {
  set old [get_lib_cells */[get_property $cell ref_name]]
  set before [cell_slack $cell $which]
  replace_cell $cell $lib_cell
  return [list $cell [lindex $old 0] $before]
}

# ============================================================================
# Slew
# ============================================================================

# Pins over their slew limit, read from the violator report of every loaded
# corner; each yields the cell that drives its net.
proc slew_drivers {} {
  global eco_vt_tag
  set file [report_file ${eco_vt_tag}_slew.rpt]
  report_check_types -max_slew -violators > $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set drivers {}
  set pins 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+-[0-9.e]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    incr pins
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "eco_vt: slew report pin $name matches [llength $pin] pins"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
  }
  return [list $pins [dict values $drivers]]
}

# The high-fanout drivers of top-r14 (a BUFx10 on 115 shifter selects of
# segment 0, 381 ps at FF against 320 ps) step to a faster cell, up to
# SLVT, where hold allows; a swap that lowers hold below zero on its cell
# is undone.
set slew_swaps 0
lassign [slew_drivers] slew_pins_before drivers
for {set round 0} {$round < 2} {incr round} {
  set swapped {}
  foreach cell $drivers {
    set target [vt_target $cell $faster]
    if {$target eq "" || [cell_slack $cell min] < $eco_slew_hold_guard} {
      continue
    }
    lappend swapped [swap $cell $target min]
  }
  set undone 0
  foreach pair $swapped {
    lassign $pair cell old before
    if {[cell_slack $cell min] < 0} {
      replace_cell $cell $old
      incr undone
    }
  }
  incr slew_swaps [expr {[llength $swapped] - $undone}]
  lassign [slew_drivers] slew_pins drivers
  puts [format "eco_vt: slew round %d, %d drivers faster, %d undone, %d pin reports over the limit" \
    $round [llength $swapped] $undone $slew_pins]
  if {[llength $swapped] == $undone || $slew_pins == 0} {
    break
  }
}
set slew_pins_after $slew_pins

# ============================================================================
# Setup
# ============================================================================

set setup_swaps 0
set setup_undone 0
for {set round 0} {$round < $eco_vt_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count $eco_vt_paths \
    -endpoint_path_count 1 -slack_max $eco_setup_margin]
  if {[llength $ends] == 0} {
    break
  }
  set swapped {}
  foreach cell [path_cells $ends 0] {
    set target [vt_target $cell $faster]
    if {$target eq "" || [cell_slack $cell min] < $eco_hold_guard} {
      continue
    }
    lappend swapped [swap $cell $target max]
  }
  set undone 0
  foreach pair $swapped {
    lassign $pair cell old before
    if {[cell_slack $cell min] < 0 || [cell_slack $cell max] <= $before} {
      replace_cell $cell $old
      incr undone
    }
  }
  incr setup_swaps [expr {[llength $swapped] - $undone}]
  incr setup_undone $undone
  puts [format "eco_vt: setup round %d, %d path ends below %.0f ps, %d cells faster, %d undone, setup %.1f ps, hold %.1f ps" \
    $round [llength $ends] $eco_setup_margin [llength $swapped] $undone [worst_setup] [worst_hold]]
  if {[llength $swapped] == $undone} {
    break
  }
}

# ============================================================================
# Hold
# ============================================================================

# A path's first cell that has a slower variant and setup slack to spare is
# slowed, one cell a path a round. A slower register launches later but also
# needs a longer hold at its own inputs, so registers come last; the checks
# after each round undo what does not help.
set hold_swaps 0
set hold_undone 0
for {set round 0} {$round < $eco_vt_rounds} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count $eco_vt_paths \
    -endpoint_path_count 1 -slack_max $eco_hold_margin]
  if {[llength $ends] == 0} {
    break
  }
  # Every path is read before the first swap, which rebuilds the timing
  # graph under the path ends (reading a path end after a swap stopped a
  # trial session in sta::Path::prevArc).
  set candidates [lmap end $ends {path_cells [list $end] 1}]
  set round_hold [worst_hold]
  set swapped {}
  set done {}
  foreach cells $candidates {
    # Gates and buffers first; the launching register only when none of
    # them can be slowed (a scan path of top-r14, error_sum[0] through an
    # RVT BUFx2 into tag_delay[2]/SI, kept -1.0 ps otherwise)
    set gates {}
    set registers {}
    foreach cell $cells {
      if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} [get_property $cell ref_name]]} {
        lappend registers $cell
      } else {
        lappend gates $cell
      }
    }
    foreach cell [concat $gates [lrange $registers 0 0]] {
      set name [get_full_name $cell]
      if {[dict exists $done $name]} {
        continue
      }
      set target [vt_target $cell $slower]
      if {$target eq "" || [cell_slack $cell max] < $eco_setup_guard} {
        continue
      }
      lappend swapped [swap $cell $target min]
      dict set done $name 1
      break
    }
  }
  # A swap is undone when it leaves a setup miss on its cell or does not
  # raise the hold slack there: at FF the kit's RVT cells are not always the
  # slower (a BUFx4 port buffer swapped from LVT to RVT took its path from
  # above -4.0 ps to -9.7 ps in a trial on the tree's estimate).
  set undone 0
  foreach pair $swapped {
    lassign $pair cell old before
    if {[cell_slack $cell max] < 0 || [cell_slack $cell min] <= $before} {
      replace_cell $cell $old
      incr undone
    }
  }
  # A round that leaves the worst hold lower than it found it is undone
  # whole, and the hold swaps end there (in the trial above, the per-cell
  # test left a round at -12.8 ps from -8.2 ps).
  if {[worst_hold] < $round_hold} {
    foreach pair $swapped {
      lassign $pair cell old before
      replace_cell $cell $old
    }
    puts [format "eco_vt: hold round %d undone, hold %.1f ps" $round [worst_hold]]
    break
  }
  incr hold_swaps [expr {[llength $swapped] - $undone}]
  incr hold_undone $undone
  puts [format "eco_vt: hold round %d, %d path ends below %.0f ps, %d cells slower, %d undone, setup %.1f ps, hold %.1f ps" \
    $round [llength $ends] $eco_hold_margin [llength $swapped] $undone [worst_setup] [worst_hold]]
  if {[llength $swapped] == $undone} {
    break
  }
}

# ============================================================================
# Figures
# ============================================================================

set paths [report_file ${eco_vt_tag}_timing.rpt]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths

set clock_after [worst_clock_slew tt]
set metrics [report_file ${eco_vt_tag}_metrics.txt]
set handle  [open $metrics w]
puts $handle [format "setup_wns_before_ps   %.1f" $setup_before]
puts $handle [format "hold_wns_before_ps    %.1f" $hold_before]
puts $handle [format "clock_slew_tt_ps      %.1f  at %s" [lindex $clock_before 0] [get_full_name [lindex $clock_before 1]]]
puts $handle [format "slew_pin_reports      %d before, %d after" $slew_pins_before $slew_pins_after]
puts $handle [format "drivers_faster        %d" $slew_swaps]
puts $handle [format "cells_faster          %d  (%d undone)" $setup_swaps $setup_undone]
puts $handle [format "cells_slower          %d  (%d undone)" $hold_swaps $hold_undone]
puts $handle [format "setup_wns_after_ps    %.1f" [worst_setup]]
puts $handle [format "setup_tns_after_ps    %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $handle [format "hold_wns_after_ps     %.1f" [worst_hold]]
puts $handle [format "hold_tns_after_ps     %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $handle
puts [exec cat $metrics]

# Extraction rewrites every wire of the session's layout with its stacked
# vias in a row, and the stream of such a layout lost 1,200 M2 wires and
# vias (sign-off lvs, gds/wires, on the first ECO of top-r14). This session
# therefore saves no layout: it lists its swaps, and eco_vt_apply.tcl makes
# them on the routed checkpoint as it was.
set swaps [report_file ${eco_vt_tag}_swaps.txt]
set handle [open $swaps w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict get $masters $name] ne $master} {
    puts $handle [list $name [dict get $masters $name] $master]
    incr count
  }
}
close $handle
puts "eco_vt: $count swaps listed in $swaps"

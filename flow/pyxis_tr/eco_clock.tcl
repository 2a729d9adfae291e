# ============================================================================
# eco_clock.tcl  Clock-pin slew repair on the extracted, routed top
# ============================================================================

source flow/pyxis_tr/eco_session.tcl

eco_open $build/10_routed.odb
set block [ord::get_db_block]
set db    [ord::get_db]

extract_routed eco_clock_before

# ============================================================================
# Leaf split
# ============================================================================

# Sign-off holds every clock pin to 60 ps at the typical corner. The routed
# leaves of the gated phase-cache entries, 16 to 18 registers over about 40
# by 25 um each, reached 86 ps there (run top-r13), and a BUFx24 in place of
# the tree's BUFx12f took them only to 83 ps: the slew is in the wire. Each
# leaf with a pin above the target is cut in two across its longer side; a
# copy of its driver takes the second half, and each driver moves to the
# middle of its half. A leaf of one pin gets a larger driver instead.
proc sink_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {iterms} {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [sink_centre $iterm] x y
    incr sx $x
    incr sy $y
  }
  return [list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]]
}

proc place_at {inst centre} {
  lassign $centre x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc split_leaf {driver index} {
  global block
  set output [[$driver findITerm Y] getNet]
  set input  [[$driver findITerm A] getNet]
  set sinks {}
  set xs {}
  set ys {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
      lassign [sink_centre $iterm] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap iterm $sinks {list [lindex [sink_centre $iterm] $axis] $iterm}]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set half   [expr {[llength $sorted] / 2}]
  set first  [lrange $sorted 0 [expr {$half - 1}]]
  set second [lrange $sorted $half end]

  set copy [odb::dbInst_create $block [$driver getMaster] clock_split_$index]
  $copy setSourceType TIMING
  set net [odb::dbNet_create $block clock_split_${index}_out]
  $net setSigType CLOCK
  foreach iterm $second {
    $iterm disconnect
    $iterm connect $net
  }
  [$copy findITerm A] connect $input
  [$copy findITerm Y] connect $net
  place_at $driver [centroid $first]
  place_at $copy [centroid $second]
  return [list [$driver getName] [$copy getName]]
}

set clock_before [worst_clock_slew]
set misses [clock_slew_misses $eco_clock_slew_target]
puts [format "eco_clock: before repair, clock-pin slew %.1f ps at TT at %s, %d pins above %.1f ps" \
  [lindex $clock_before 0] [get_full_name [lindex $clock_before 1]] [llength $misses] $eco_clock_slew_target]

set drivers {}
foreach miss $misses {
  set iterm [sta::sta_to_db_pin [lindex $miss 1]]
  foreach term [[$iterm getNet] getITerms] {
    if {[$term isOutputSignal]} {
      dict set drivers [[$term getInst] getName] [$term getInst]
    }
  }
}

set masters [eco_masters]
global_route -start_incremental
set moved {}
set split 0
set resized 0
foreach driver [dict values $drivers] {
  set master [[$driver getMaster] getName]
  if {[lsearch -exact $clock_driver_ladder $master] < 0} {
    error "eco_clock: clock driver [$driver getName] is a $master, which is not on the ladder"
  }
  set loads 0
  foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads >= 2} {
    set moved [concat $moved [split_leaf $driver [incr split]]]
    puts "eco_clock: [$driver getName] ($master, $loads loads) split in two"
  } else {
    set index [lsearch -exact $clock_driver_ladder $master]
    if {$index == [llength $clock_driver_ladder] - 1} {
      puts "eco_clock: [$driver getName] ($master, one load) is at the ladder's top"
      continue
    }
    $driver swapMaster [$db findMaster [lindex $clock_driver_ladder [expr {$index + 1}]]]
    incr resized
    puts "eco_clock: [$driver getName] resized from $master"
  }
}
puts "eco_clock: $split leaves split, $resized drivers resized"

if {$split + $resized > 0} {
  eco_reroute $masters $moved eco_clock
} else {
  global_route -end_incremental
}

# ============================================================================
# Figures
# ============================================================================

set clock_after [worst_clock_slew]
set metrics [report_file eco_clock_metrics.txt]
set handle  [open $metrics w]
puts $handle [format "clock_slew_before_ps    %.1f" [lindex $clock_before 0]]
puts $handle [format "clock_pins_above_target %d" [llength $misses]]
puts $handle [format "leaves_split            %d" $split]
puts $handle [format "drivers_resized         %d" $resized]
puts $handle [format "clock_slew_after_ps     %.1f" [lindex $clock_after 0]]
puts $handle [format "clock_slew_after_pin    %s" [get_full_name [lindex $clock_after 1]]]
puts $handle [format "pins_above_target_after %d" [llength [clock_slew_misses $eco_clock_slew_target]]]
puts $handle [format "setup_wns_ps            %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "hold_wns_ps             %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $handle
puts [exec cat $metrics]

save_stage $build/11_eco_clock.odb

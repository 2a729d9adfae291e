# ============================================================================
# clock_split.tcl  Clock-pin slew and the leaf split, for the tree and the ECO
# ============================================================================

# Sign-off holds every clock pin to 60 ps at the typical corner. The routed
# leaves of the gated phase-cache entries, 16 to 18 registers over about 40
# by 25 um each, reached 86 ps there against 61.8 ps on the tree's estimate
# (run top-r13), and a BUFx24 in place of the tree's BUFx12f took them only
# to 83 ps: the slew is in the wire. A leaf with a pin above a target is cut
# in two across its longer side; a copy of its driver takes the second half,
# and each driver moves to the middle of its half. A leaf of one pin gets a
# larger driver instead.

# Worst slew of a pin at one corner, over both edges
proc clock_pin_slew {pin scene} {
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list [sta::find_scene $scene]] max 0 4])}]
    }
  }
  return $worst
}

# Register, clock gate and tile clock pins above the target at one corner,
# worst first
proc clock_slew_misses {target scene} {
  set misses {}
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
    set slew [clock_pin_slew $pin $scene]
    if {$slew > $target} {
      lappend misses [list $slew $pin]
    }
  }
  return [lsort -real -decreasing -index 0 $misses]
}

proc worst_clock_slew {scene} {
  return [lindex [clock_slew_misses 0.0 $scene] 0]
}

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

# Cuts the leaf of a buffer in two; returns the names of both drivers
proc split_leaf {driver name} {
  set block [ord::get_db_block]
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

  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  $copy setSourceType TIMING
  set net [odb::dbNet_create $block ${name}_out]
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

# Splits or steps up the driver of every clock pin above the target at one
# corner. Drivers off the ladder (clock gates, the trunk) are counted and
# left. Returns {split resized skipped moved-instance-names}.
proc split_slow_leaves {target scene prefix first_index} {
  global clock_driver_ladder
  set db [ord::get_db]
  set drivers {}
  foreach miss [clock_slew_misses $target $scene] {
    set iterm [sta::sta_to_db_pin [lindex $miss 1]]
    foreach term [[$iterm getNet] getITerms] {
      if {[$term isOutputSignal]} {
        dict set drivers [[$term getInst] getName] [$term getInst]
      }
    }
  }
  set moved {}
  set split 0
  set resized 0
  set skipped 0
  set index $first_index
  foreach driver [dict values $drivers] {
    set master [[$driver getMaster] getName]
    set rung [lsearch -exact $clock_driver_ladder $master]
    if {$rung < 0} {
      puts "clock_split: [$driver getName] is a $master, off the ladder, left"
      incr skipped
      continue
    }
    set loads 0
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads >= 2} {
      set moved [concat $moved [split_leaf $driver ${prefix}_[incr index]]]
      incr split
      puts "clock_split: [$driver getName] ($master, $loads loads) split in two"
    } elseif {$rung < [llength $clock_driver_ladder] - 1} {
      $driver swapMaster [$db findMaster [lindex $clock_driver_ladder [expr {$rung + 1}]]]
      incr resized
      puts "clock_split: [$driver getName] resized from $master"
    } else {
      puts "clock_split: [$driver getName] ($master, one load) is at the ladder's top"
      incr skipped
    }
  }
  return [list $split $resized $skipped $moved]
}

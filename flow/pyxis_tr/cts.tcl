# ============================================================================
# cts.tcl  Clock trunk, tree and post-tree repair of the top
# ============================================================================

source flow/pyxis_tr/session.tcl

open_top $build/7_placed.odb $repair_corners $cts_vts
read_sdc $func_sdc

set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Tap positions
# ============================================================================

# One tap per tile column, at the column's clock pins and the middle of the
# spine. The trunk is a binary tree along the spine, so that every tap is the
# same wire length and buffer depth from the root.
set tiles {}
set north_bottom {}
set south_top    {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} {
    continue
  }
  lappend tiles $inst
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    lappend north_bottom [$box yMin]
  } else {
    lappend south_top [$box yMax]
  }
}
set spine_y [expr {([tcl::mathfunc::min {*}$north_bottom] + [tcl::mathfunc::max {*}$south_top]) / 2}]

set tap_xs {}
foreach inst $tiles {
  set pin [[$inst findITerm clk] getBBox]
  lappend tap_xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
}
set tap_xs [lsort -integer -unique $tap_xs]
if {[llength $tap_xs] != $tile_columns} {
  error "cts: found [llength $tap_xs] tile clock columns, expected $tile_columns"
}

# ============================================================================
# Trunk
# ============================================================================

set trunk_master [$db findMaster $trunk_buffer]
set row_height   [[lindex [$block getRows] 0] getSite]
set row_height   [$row_height getHeight]

proc trunk_buffer {name input x} {
  global block trunk_master spine_y row_height
  set inst [odb::dbInst_create $block $trunk_master $name]
  set y [expr {$row_height * round(double($spine_y) / $row_height)}]
  $inst setLocation [expr {$x - [$trunk_master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Each node sits midway between the outer taps of its half, and drives the
# two halves below it. The last level are the taps, each a pair of buffers.
# The tree builder gives a tile its clock as late as the registers, while the
# tile clocks its own flops its insertion delay later, so the second buffer
# drives the column's two tile clock pins outside the tree builder.
proc trunk_level {name input xs} {
  set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  if {[llength $xs] == 1} {
    return [list [list [trunk_buffer $name $input $x] [trunk_buffer ${name}_tile $input $x]]]
  }
  set output [trunk_buffer $name $input $x]
  set half [expr {[llength $xs] / 2}]
  return [concat \
    [trunk_level ${name}0 $output [lrange $xs 0 [expr {$half - 1}]]] \
    [trunk_level ${name}1 $output [lrange $xs $half end]]]
}

set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  lappend sinks $iterm
}

set taps      [trunk_level clock_trunk_ $clock_net $tap_xs]
set tap_nets  [lmap pair $taps {lindex $pair 0}]
set tile_nets [lmap pair $taps {lindex $pair 1}]
puts "cts: [llength $tap_nets] taps at y [format %.2f [expr {double($spine_y) / $dbu}]] um"

# ============================================================================
# Sinks to taps
# ============================================================================

# Every register and clock gate moves to the tap of its column, and every
# tile pin to the tile buffer of its column.
proc nearest_tap {x} {
  global tap_xs
  set best 0
  for {set index 1} {$index < [llength $tap_xs]} {incr index} {
    if {abs([lindex $tap_xs $index] - $x) < abs([lindex $tap_xs $best] - $x)} {
      set best $index
    }
  }
  return $best
}

# The registers straight on a tap are kept by name, for the balance below.
set tap_registers [lrepeat [llength $tap_nets] {}]
set tap_loads     [lrepeat [llength $tap_nets] 0]
foreach iterm $sinks {
  set inst  [$iterm getInst]
  set box   [$inst getBBox]
  set index [nearest_tap [expr {([$box xMin] + [$box xMax]) / 2}]]
  $iterm disconnect
  if {[[$inst getMaster] getName] eq $tile_master} {
    $iterm connect [lindex $tile_nets $index]
    continue
  }
  $iterm connect [lindex $tap_nets $index]
  lset tap_loads $index [expr {[lindex $tap_loads $index] + 1}]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lset tap_registers $index [concat [lindex $tap_registers $index] [list [$inst getName]]]
  }
}
puts "cts: sinks per tap $tap_loads"

# ============================================================================
# Tree below the taps
# ============================================================================

# A net behind a clock gate gets a tree only when it is listed, so every
# gated net of both clocks is named with the taps.
set clock_nets {}
foreach net $tap_nets {
  lappend clock_nets [$net getName]
}
lappend clock_nets [[[$block findBTerm fabric_clk] getNet] getName]

# The registers behind each clock gate are kept by name, for the balance.
set gates {}
set gate_registers {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  lappend clock_nets [$gated getName]
  set names {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend names [[$iterm getInst] getName]
    }
  }
  if {[llength $names] > 0} {
    lappend gates $inst
    lappend gate_registers $names
  }
}

clock_tree_synthesis \
  -clk_nets                     [join $clock_nets " "] \
  -root_buf                     $tree_root_buffer \
  -buf_list                     $tree_buffers \
  -sink_clustering_enable \
  -sink_clustering_size         $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -repair_clock_nets \
  -dont_use_dummy_load

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
join_port_groups
detailed_placement -max_displacement $legal_displacement

# ============================================================================
# Leaf split
# ============================================================================

# The leaves are cut before the balance, which then sees their new arrivals.
# Each round splits the leaves still above the target (clock_split.tcl).
source flow/pyxis_tr/clock_split.tcl
set split_index 0
for {set round 0} {$round < $cts_leaf_split_rounds} {incr round} {
  estimate_parasitics -placement
  set worst [worst_clock_slew ss]
  lassign [split_slow_leaves $cts_leaf_slew_target ss clock_split $split_index] split resized skipped moved
  incr split_index $split
  puts [format "cts: leaf round %d, worst clock-pin slew %.1f ps at SS at %s; %d split, %d resized, %d left" \
    $round [lindex $worst 0] [get_full_name [lindex $worst 1]] $split $resized $skipped]
  if {$split + $resized == 0} {
    break
  }
  join_port_groups
  detailed_placement -max_displacement $legal_displacement
}
estimate_parasitics -placement
set worst [worst_clock_slew ss]
puts [format "cts: after the leaf split, worst clock-pin slew %.1f ps at SS at %s, %d leaves split" \
  [lindex $worst 0] [get_full_name [lindex $worst 1]] $split_index]

# ============================================================================
# Tap and tile balance
# ============================================================================

# The tile's Liberty gives its internal clock path as min_clock_tree_path
# and max_clock_tree_path on the clock pin. The rising edges are averaged.
proc tile_insertion_delay {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set values {}
  foreach kind {min max} {
    set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "cts: no ${kind}_clock_tree_path in $file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

set balance_master [$db findMaster $balance_buffer]

proc mean_arrival {names} {
  set total 0.0
  foreach name $names {
    set total [expr {$total + [get_property [get_pins $name/CLK] arrival_max_rise]}]
  }
  return [expr {$total / [llength $names]}]
}

# A buffer between a net's driver and the loads given
proc insert_clock_buffer {net loads x y name} {
  global block balance_master
  set inst [odb::dbInst_create $block $balance_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  return [$inst findITerm A]
}

# Whether a clock buffer's fanout reaches a tile or a clock gate. The tree
# builder hangs both on the macro branch of a tap, apart from its registers.
proc reaches_macro {iterm} {
  global tile_master
  set insts [list [$iterm getInst]]
  while {[llength $insts]} {
    set insts [lassign $insts inst]
    set master [[$inst getMaster] getName]
    if {$master eq $tile_master || [string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      continue
    }
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend insts [$load getInst]
      }
    }
  }
  return 0
}

# Loads of a tap net that lead to its registers alone
proc register_branch {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![reaches_macro $iterm]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The trunk reaches every tap alike, but the register trees below the taps
# differ with their sink counts, a gated branch is late by its gate, and a
# tile is clocked its own insertion delay after its pin. Each group that is
# early is delayed by buffers at its root: a tap ahead of its register tree
# alone, a clock gate or a tile ahead of its clock pin. A round adds at most
# a quarter of a buffer more than the gap, and the rounds go on until every
# group lies within three quarters of a buffer of the latest. Arrivals are
# the slow corner's.
set tile_insertion [tile_insertion_delay [dict get $tile_lib SS]]
puts [format "cts: tile insertion %.1f ps at SS" $tile_insertion]

set offset [expr {2 * $dbu}]
set buffer_count 0
for {set round 0} {$round < $balance_rounds} {incr round} {
  estimate_parasitics -placement
  set groups {}
  for {set index 0} {$index < [llength $tap_nets]} {incr index} {
    if {[llength [lindex $tap_registers $index]] > 0} {
      lappend groups [list tap [lindex $tap_nets $index] [mean_arrival [lindex $tap_registers $index]]]
    }
  }
  foreach inst $gates names $gate_registers {
    lappend groups [list gate $inst [mean_arrival $names]]
  }
  foreach inst $tiles {
    set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    lappend groups [list tile $inst [expr {$arrival + $tile_insertion}]]
  }
  set latest [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 2}]]
  set added 0
  set worst 0.0
  foreach group $groups {
    lassign $group kind item arrival
    set count [expr {int(($latest - $arrival) / $balance_step + 0.25)}]
    set worst [expr {max($worst, $latest - $arrival)}]
    for {set step 0} {$step < $count} {incr step} {
      set name clock_balance_[incr buffer_count]
      switch $kind {
        tap {
          lassign [[[$item getFirstOutput] getInst] getLocation] x y
          insert_clock_buffer $item [register_branch $item] $x $y $name
        }
        gate {
          set pin [$item findITerm CLK]
          lassign [$item getLocation] x y
          insert_clock_buffer [$pin getNet] [list $pin] $x $y $name
        }
        tile {
          set pin [$item findITerm clk]
          set box [$pin getBBox]
          set y [expr {[$item getOrient] eq "R0" ? [$box yMin] - $offset : [$box yMax] + $offset}]
          insert_clock_buffer [$pin getNet] [list $pin] [$box xMin] $y $name
        }
      }
      incr added
    }
  }
  puts [format "cts: balance round %d, %d groups, latest %.1f ps, earliest %.1f ps before it, %d buffers" \
    $round [llength $groups] $latest $worst $added]
  if {$added == 0} {
    break
  }
}

join_port_groups
detailed_placement -max_displacement $legal_displacement
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# ============================================================================
# Post-tree repair
# ============================================================================

# Case analysis holds scan_en in the functional constraints, so repair would
# leave its 7,100 loads on one net, which shift mode times. It is released
# for the electrical repair alone.
estimate_parasitics -placement
set_max_fanout $repair_max_fanout [current_design]
hold_cells 0
unset_case_analysis [get_ports $scan_enable_port]
repair_design -max_utilization $max_repair_utilization
set_case_analysis 0 [get_ports $scan_enable_port]

estimate_parasitics -placement
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $max_repair_utilization

estimate_parasitics -placement
hold_cells 1
repair_timing -hold -hold_margin $cts_hold_margin -max_utilization $max_repair_utilization

join_port_groups
detailed_placement -max_displacement $legal_displacement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage $build/8_cts.odb

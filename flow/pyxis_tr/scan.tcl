# ============================================================================
# scan.tcl  Scan swap and chain stitching for the top
# ============================================================================

source flow/pyxis_tr/session.tcl

read_db $build/3_pdn.odb
set_thread_count $thread_count

set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Flop swap
# ============================================================================

# DFFHQNx<n> becomes SDFHx<n> of the same flavour under the same name and in
# the same placement region. The reset synchronizers use DFFASRHQN and stay
# out of the chains.
set scan_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size tag]} {
    continue
  }
  set flop_name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$tag] ${flop_name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $scan_flop rename $flop_name
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  lappend scan_flops $scan_flop
}
global_connect

set enable_net [[$block findBTerm $scan_enable_port] getNet]
foreach inst $scan_flops {
  [$inst findITerm SE] connect $enable_net
}

# ============================================================================
# Clock domains
# ============================================================================

# A flop belongs to the clock port that its CLK net reaches back to, through
# any clock gates.
proc clock_source {net} {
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
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return ""
}

set compute_flops {}
set fabric_flops  {}
foreach inst $scan_flops {
  set source [clock_source [[$inst findITerm CLK] getNet]]
  switch $source {
    clk        { lappend compute_flops $inst }
    fabric_clk { lappend fabric_flops $inst }
    default    { error "scan: [$inst getName] is clocked from '$source'" }
  }
}

# ============================================================================
# Tile chain length
# ============================================================================

# Each tile carries one chain of all its flops, counted in its netlist.
set handle [open $tile_netlist]
set tile_chain [regexp -all -line {^\s*(DFFHQN|SDFH)x\d_ASAP7_75t_\w+\s} [read $handle]]
close $handle
if {$tile_chain == 0} {
  error "scan: no flops found in $tile_netlist"
}

# ============================================================================
# Coarse placement for the chain order
# ============================================================================

global_placement -density $chain_density -overflow 0.3

# ============================================================================
# Chain order
# ============================================================================

# The die is cut into one band per tile column, each band taking its column
# and the channel east of it. The order runs down the first band, up the
# second, and so on from west to east. A tile joins its band at its scan_in
# pin on the spine edge.
set tiles  {}
set starts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tiles $inst
    lappend starts [[$inst getBBox] xMin]
  }
}
set band_starts [lsort -integer -unique $starts]

proc band_of {x} {
  global band_starts
  set band 0
  foreach start [lrange $band_starts 1 end] {
    if {$x >= $start} {
      incr band
    }
  }
  return $band
}

proc order_key {x y} {
  set band [band_of $x]
  return [list $band [expr {$band % 2 ? $y : -$y}]]
}

proc centre_key {box} {
  return [order_key [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ordered {elements} {
  return [lsort -integer -index 0 [lsort -integer -index 1 $elements]]
}

# Each element: band, position along it, weight, instance
set compute_elements {}
foreach inst $compute_flops {
  lappend compute_elements [concat [centre_key [$inst getBBox]] 1 $inst]
}
foreach inst $tiles {
  lappend compute_elements [concat [centre_key [[$inst findITerm scan_in] getBBox]] $tile_chain $inst]
}
set compute_elements [ordered $compute_elements]

set fabric_elements {}
foreach inst $fabric_flops {
  lappend fabric_elements [concat [centre_key [$inst getBBox]] 1 $inst]
}
set fabric_elements [ordered $fabric_elements]

# ============================================================================
# Synchronizer pairs
# ============================================================================

# The second stage of every synchronizer follows its first stage, so that no
# chain leaves a first stage for anything but its own second stage. The
# second stage is the flop that the first stage's output reaches through its
# single path of gates (the synchronous reset).
proc second_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return NULL
    }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] eq "D"} {
      return [$load getInst]
    }
    set net NULL
    foreach iterm [[$load getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return NULL
}

proc keep_pairs {elements} {
  set position {}
  set partners {}
  set index 0
  foreach element $elements {
    dict set position [lindex $element 3] $index
    incr index
  }
  foreach element $elements {
    set inst [lindex $element 3]
    if {![string match *first_stage* [$inst getName]]} {
      continue
    }
    set partner [second_stage $inst]
    if {$partner eq "NULL" || ![dict exists $position $partner]} {
      error "scan: no second stage found for [$inst getName]"
    }
    dict set partners $inst $partner
  }
  set seconds [dict values $partners]
  set result {}
  foreach element $elements {
    set inst [lindex $element 3]
    if {$inst in $seconds} {
      continue
    }
    lappend result $element
    if {[dict exists $partners $inst]} {
      lappend result [lindex $elements [dict get $position [dict get $partners $inst]]]
    }
  }
  if {[llength $result] != [llength $elements]} {
    error "scan: pairing changed the element count"
  }
  return $result
}

set compute_elements [keep_pairs $compute_elements]
set fabric_elements  [keep_pairs $fabric_elements]

# ============================================================================
# Chain cuts
# ============================================================================

# The compute elements are cut into contiguous chains of near equal length.
# Each cut goes to the element boundary nearest its share of the total, or
# earlier where a whole tile would take the chain past its limit, and never
# between the two stages of a synchronizer.
proc pair_start {element} {
  return [string match *first_stage* [[lindex $element 3] getName]]
}

proc cut_chains {elements count limit} {
  set total 0
  foreach element $elements {
    incr total [lindex $element 2]
  }
  set chains {}
  set chain  {}
  set length 0
  set done   0
  set previous {}
  foreach element $elements {
    set weight [lindex $element 2]
    set target [expr {double($total) * ([llength $chains] + 1) / $count}]
    set last   [expr {[llength $chains] == $count - 1}]
    set share  [expr {$done + $weight > $target && $target - $done < $done + $weight - $target}]
    set full   [expr {$length + $weight > $limit}]
    if {!$last && [llength $chain] > 0 && ($previous eq "" || ![pair_start $previous]) && ($share || $full)} {
      lappend chains $chain
      set chain  {}
      set length 0
    }
    lappend chain $element
    incr length $weight
    incr done $weight
    set previous $element
  }
  lappend chains $chain
  return $chains
}

proc chain_length {chain} {
  set length 0
  foreach element $chain {
    incr length [lindex $element 2]
  }
  return $length
}

set compute_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^(\w+)\\?\[\d+\\?\]$} [$bterm getName] -> base] && $base eq $scan_in_port} {
    incr compute_count
  }
}
set fabric_chain  [expr {$compute_count - 1}]
set compute_count $fabric_chain

set chains [cut_chains $compute_elements $compute_count $chain_limit]
foreach chain $chains {
  if {[chain_length $chain] > $chain_limit} {
    error "scan: a compute chain of [chain_length $chain] flops is over the limit of $chain_limit"
  }
}
if {[llength $chains] != $compute_count} {
  error "scan: cut [llength $chains] compute chains, expected $compute_count"
}
lappend chains $fabric_elements

# ============================================================================
# Stitching
# ============================================================================

proc port_term {name index} {
  set block [ord::get_db_block]
  foreach candidate [list "$name\[$index\]" "$name\\\[$index\\\]"] {
    set bterm [$block findBTerm $candidate]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  error "scan: no port $name\[$index\]"
}

proc output_net {inst} {
  set block [ord::get_db_block]
  if {[[$inst getMaster] getName] eq $::tile_master} {
    set iterm [$inst findITerm scan_out]
  } else {
    set iterm [$inst findITerm QN]
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

proc input_term {inst} {
  if {[[$inst getMaster] getName] eq $::tile_master} {
    return [$inst findITerm scan_in]
  }
  return [$inst findITerm SI]
}

set tied_nets {}
set index 0
foreach chain $chains {
  set in_term  [port_term $scan_in_port $index]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$in_term getName]]
    $in_term connect $previous
  }
  foreach element $chain {
    set inst [lindex $element 3]
    set iterm [input_term $inst]
    if {[$iterm getNet] ne "NULL"} {
      lappend tied_nets [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties scan_out low. The port moves to the chain's last output.
  set out_term [port_term $scan_out_port $index]
  if {[$out_term getNet] ne "NULL"} {
    lappend tied_nets [$out_term getNet]
  }
  $out_term connect $previous

  set tile_count 0
  foreach element $chain {
    if {[[[lindex $element 3] getMaster] getName] eq $tile_master} {
      incr tile_count
    }
  }
  puts [format "scan: chain %2d  %5d flops  %2d tiles" $index [chain_length $chain] $tile_count]
  incr index
}

# ============================================================================
# Tie cleanup
# ============================================================================

# Tie cells left without a load go, with their nets.
foreach net [lsort -unique $tied_nets] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  foreach driver $drivers {
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  odb::dbNet_destroy $net
}

save_stage $build/4_scan.odb

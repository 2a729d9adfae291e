# ============================================================================
# scan.tcl  Scan flop swap and chain stitching by location
# ============================================================================

source flow/common.tcl

read_db $build/3_pdn.odb
set_thread_count $thread_count

set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Flop swap
# ============================================================================

# DFFHQNx<n> becomes SDFHx<n> of the same flavour under the same name. The
# masters differ in pin count, which swapMaster refuses, so each flop is
# created anew and its D, CLK and QN nets are carried over.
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
  odb::dbInst_destroy $inst
  $scan_flop rename $flop_name
  lappend scan_flops $scan_flop
}
global_connect

set enable_net [[$block findBTerm $scan_enable_port] getNet]
foreach inst $scan_flops {
  [$inst findITerm SE] connect $enable_net
}

# ============================================================================
# Coarse placement for the chain order
# ============================================================================

global_placement -density $chain_density -overflow 0.3

# ============================================================================
# Stitching
# ============================================================================

# The chain climbs and descends strips of the core from west to east. An even
# number of strips starts it at scan_in and ends it at scan_out, both on the
# south edge.
set core        [$block getCoreArea]
set dbu         [$block getDbUnitsPerMicron]
set core_width  [expr {double([$core dx]) / $dbu}]
set strip_count [expr {max(2, 2 * int(round($core_width / $scan_strip_width / 2)))}]
set strip_pitch [expr {double([$core dx]) / $strip_count}]

set keyed {}
foreach inst $scan_flops {
  set box   [$inst getBBox]
  set x     [expr {([$box xMin] + [$box xMax]) / 2}]
  set y     [expr {([$box yMin] + [$box yMax]) / 2}]
  set strip [expr {min($strip_count - 1, int(($x - [$core xMin]) / $strip_pitch))}]
  set along [expr {$strip % 2 ? -$y : $y}]
  lappend keyed [list $strip $along $inst]
}
# lsort is stable, so the strip order keeps the order along each strip
set chain [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

set in_term  [$block findBTerm $scan_in_port]
set previous [$in_term getNet]
if {$previous eq "NULL"} {
  set previous [odb::dbNet_create $block $scan_in_port]
  $in_term connect $previous
}

foreach entry $chain {
  set inst [lindex $entry 2]
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
}

# The RTL ties scan_out low. The port moves to the last flop's output and the
# tie cell goes if it drives nothing else.
set out_term [$block findBTerm $scan_out_port]
set tied_net [$out_term getNet]
$out_term connect $previous
if {$tied_net ne "NULL" && [llength [$tied_net getBTerms]] == 0} {
  foreach iterm [$tied_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[regexp {^TIE} [[$driver getMaster] getName]]} {
      set used 0
      foreach other [$driver getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $driver
      }
    }
  }
  odb::dbNet_destroy $tied_net
}

puts "scan: [llength $chain] flops in one chain over $strip_count strips"

save_stage $build/4_scan.odb

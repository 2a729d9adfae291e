# ============================================================================
# eco_vt_apply.tcl  The threshold-voltage swaps on the routed checkpoint
# ============================================================================

# eco_vt.tcl chooses the swaps on the extracted layout and lists them, one
# cell a line: instance, old master, new master. Here they are made on the
# routed checkpoint, whose wires no extraction has rewritten.

source flow/pyxis_tr/session.tcl

set eco_vt_input  [expr {[info exists ::env(ECO_VT_INPUT)] ? $::env(ECO_VT_INPUT) : "10_routed"}]
set eco_vt_tag    [expr {[info exists ::env(ECO_VT_TAG)] ? $::env(ECO_VT_TAG) : "eco_vt"}]
set eco_vt_output [expr {[info exists ::env(ECO_VT_OUTPUT)] ? $::env(ECO_VT_OUTPUT) : "11_eco_vt"}]

read_db $build/$eco_vt_input.odb
set block [ord::get_db_block]
set db    [ord::get_db]

set handle [open [report_file ${eco_vt_tag}_swaps.txt]]
set lines [split [string trim [read $handle]] \n]
close $handle

set count 0
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_vt_apply: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $old} {
    error "eco_vt_apply: $name is a [[$inst getMaster] getName], not the $old of the list"
  }
  set master [$db findMaster $new]
  if {$master eq "NULL"} {
    error "eco_vt_apply: no master $new"
  }
  set before [$inst getMaster]
  if {[$master getWidth] != [$before getWidth] || [$master getHeight] != [$before getHeight]} {
    error "eco_vt_apply: $new and $old differ in size"
  }
  $inst swapMaster $master
  incr count
}
puts "eco_vt_apply: $count cells swapped"

save_stage $build/$eco_vt_output.odb

# ============================================================================
# clock_report.tcl  Port register arrivals and skew at one corner
# ============================================================================

source flow/common.tcl

set corner $::env(CORNER)
set tag    [string tolower $corner]

set ::clock_tree_built 1
open_stage $build/8_cts.odb $corner {LVT RVT SLVT}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Register arrivals
# ============================================================================

# Midway between early and late arrival, as the port budgets count it
proc clock_arrival {pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  return [expr {($late + $early) / 2.0}]
}

set arrival [dict create]
foreach pin [all_registers -clock_pins] {
  dict set arrival [get_full_name [$pin instance]] [clock_arrival $pin]
}
set times [dict values $arrival]
set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

# ============================================================================
# Port registers
# ============================================================================

set port_registers {}
foreach cell [get_fanout -from [get_ports win_*] -flat -endpoints_only -only_cells] {
  lappend port_registers [get_full_name $cell]
}
foreach cell [get_fanin -to [get_ports {res_* ted_*}] -flat -startpoints_only -only_cells] {
  lappend port_registers [get_full_name $cell]
}

set listing [report_file clock_arrival_$tag.rpt]
set handle  [open $listing w]
puts $handle [format "%-60s %9s %9s" register arrival offset]
set offsets {}
foreach name [lsort -unique $port_registers] {
  if {![dict exists $arrival $name]} {
    continue
  }
  set offset [expr {[dict get $arrival $name] - $mean}]
  lappend offsets $offset
  puts $handle [format "%-60s %9.1f %+9.1f" $name [dict get $arrival $name] $offset]
}
close $handle

report_clock_skew >> $listing
report_clock_latency >> $listing

# ============================================================================
# Summary
# ============================================================================

set outside 0
foreach offset $offsets {
  if {abs($offset) > $port_arrival_window} {
    incr outside
  }
}

set summary [report_file clock_$tag.txt]
set handle  [open $summary w]
puts $handle [format "corner                 %s"   $corner]
puts $handle [format "registers              %d"   [llength $times]]
puts $handle [format "mean_arrival_ps        %.1f" $mean]
puts $handle [format "arrival_spread_ps      %.1f" [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
puts $handle [format "port_registers         %d"   [llength $offsets]]
puts $handle [format "port_offset_min_ps     %+.1f" [tcl::mathfunc::min {*}$offsets]]
puts $handle [format "port_offset_max_ps     %+.1f" [tcl::mathfunc::max {*}$offsets]]
puts $handle [format "port_outside_window    %d"   $outside]
close $handle
puts [exec cat $summary]

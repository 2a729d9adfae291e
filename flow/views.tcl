# ============================================================================
# views.tcl  Netlist and constraints of the block
# ============================================================================

source flow/common.tcl

set source $::env(VIEW_SOURCE)
set folder $build/$::env(VIEW_FOLDER)
set routed [expr {$source ne "7_placed"}]
set ::clock_tree_built $routed

open_stage $build/$source.odb {SS TT FF} {LVT RVT SLVT}
file mkdir $folder

# ============================================================================
# Netlist
# ============================================================================

# Fill and taps have no logic, and leaving them out keeps the netlist
# loadable by a timer that reads only the Liberty cells.
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $folder/$design_top.v.partial
file rename -force $folder/$design_top.v.partial $folder/$design_top.v

# ============================================================================
# Constraints
# ============================================================================

# The port delays name the register nearest the mean clock arrival, which
# needs the tree's wires. The written file is the functional mode as the
# block was signed off.
if {$routed} {
  foreach tag {ss tt ff} {
    read_spef -corner $tag $folder/${design_top}_$tag.spef
  }
} else {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
  estimate_parasitics -placement
}
read_sdc constraints/$level/func.sdc
if {$routed} {
  set_propagated_clock [all_clocks]
}
write_sdc -no_timestamp $folder/$design_top.sdc.partial
file rename -force $folder/$design_top.sdc.partial $folder/$design_top.sdc

# ============================================================================
# timing_model.tcl  Liberty view of the placed block at one corner
# ============================================================================

source flow/common.tcl

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output.
set corner $::env(CORNER)
set tag    [string tolower $corner]

open_stage $build/7_placed.odb $corner {LVT RVT SLVT}
read_sdc constraints/$level/views.sdc

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

file mkdir $build/views
write_timing_model -library_name ${design_top}_$tag -cell_name $design_top $build/views/${design_top}_$tag.lib

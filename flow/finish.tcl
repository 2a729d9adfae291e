# ============================================================================
# finish.tcl  Fill, supply connection and final database
# ============================================================================

source flow/common.tcl

read_db $build/10_routed.odb
set_thread_count $thread_count

# Plain fillers only, because decap cells placed after routing can break the
# spacing to wires that were routed over free sites.
filler_placement $fill_cells
check_placement -verbose

global_connect
check_supplies

save_stage $build/final.odb
write_def $build/final.def.partial
file rename -force $build/final.def.partial $build/final.def

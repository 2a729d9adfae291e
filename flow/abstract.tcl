# ============================================================================
# abstract.tcl  Abstract LEF of the placed block
# ============================================================================

source flow/common.tcl

read_db $build/7_placed.odb

file mkdir $build/views
write_abstract_lef -bloat_occupied_layers $build/views/$design_top.lef

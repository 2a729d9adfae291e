# ============================================================================
# abstract.tcl  Abstract LEF of the block
# ============================================================================

source flow/common.tcl

set source $::env(VIEW_SOURCE)
set folder $build/$::env(VIEW_FOLDER)

read_db $build/$source.odb

file mkdir $folder
write_abstract_lef -bloat_occupied_layers $folder/$design_top.lef

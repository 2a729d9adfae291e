# ============================================================================
# detail_place.tcl  Legal placement
# ============================================================================

source flow/common.tcl

read_db $build/6_repair.odb
set_thread_count $thread_count

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage $build/7_placed.odb

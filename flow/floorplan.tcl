# ============================================================================
# floorplan.tcl  Outline, rows, taps and pins
# ============================================================================

source flow/common.tcl

foreach file [cell_lefs {LVT RVT SLVT}] {
  read_lef $file
}
read_corners SS $synth_vts
read_verilog $build/1_synth.v
link_design $design_top
set_thread_count $thread_count

# ============================================================================
# Outline and rows
# ============================================================================

source flow/$level/floorplan.tcl
source $platform/openRoad/make_tracks.tcl

# ============================================================================
# Taps
# ============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# ============================================================================
# Pins
# ============================================================================

source flow/$level/pins.tcl

save_stage $build/2_floorplan.odb

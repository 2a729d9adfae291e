# ============================================================================
# image.tcl  Picture of a placed level
# ============================================================================

source flow/common.tcl

open_stage $build/7_placed.odb SS {LVT RVT SLVT}

# Routing layers and straps are hidden, so that cells show.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.1 {*}$hidden $build/7_placed.png

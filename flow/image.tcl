# ============================================================================
# image.tcl  Picture of a placed or routed level
# ============================================================================

source flow/common.tcl

set stage $::env(STAGE)

open_stage $build/$stage.odb SS {LVT RVT SLVT}

# In a placed picture the routing layers and straps are hidden, so that cells
# show. A routed picture keeps the signal layers and hides only the rails.
set hidden_layers {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6}
if {$stage ne "7_placed"} {
  set hidden_layers {M1 M6 M7 V5 V6}
}
set hidden {}
foreach layer $hidden_layers {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.1 {*}$hidden $build/$stage.png

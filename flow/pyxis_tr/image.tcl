# ============================================================================
# image.tcl  Picture of the placed top
# ============================================================================

source flow/pyxis_tr/session.tcl

read_db $build/7_placed.odb

# Supply straps and routing layers are hidden, so that cells and tiles show.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$hidden $build/7_placed.png

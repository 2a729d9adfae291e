# ============================================================================
# image.tcl  Picture of a top checkpoint
# ============================================================================

source flow/pyxis_tr/session.tcl

set stage $::env(STAGE)
read_db $build/$stage.odb

# The placed picture hides every metal, so that cells and tiles show. The
# final one keeps the signal layers above M2 and hides the rails below.
if {$stage eq "final"} {
  set layers {M1 M2 V1}
} else {
  set layers {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6}
}
set hidden {}
foreach layer $layers {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$hidden $build/$stage.png

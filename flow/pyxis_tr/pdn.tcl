# ============================================================================
# pdn.tcl  Top rails, straps and tile connections
# ============================================================================

source flow/pyxis_tr/session.tcl

read_db $build/2_floorplan.odb
set_thread_count $thread_count

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Rails serve the rows of the spine and channels. M5 straps lift them to the
# M6 and M7 straps, which run over the whole die, tiles included.
define_pdn_grid -name core -voltage_domains CORE -pins [lindex $straps end 0]

foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width $rail_width -pitch $rail_pitch -offset 0 -followpins
}

foreach strap $straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# pdngen puts M6 to M7 cuts 34 nm apart, closer than V6 spacing allows, so
# that connection gets a wider cut pitch.
foreach pair $grid_connects {
  if {$pair eq {M6 M7}} {
    add_pdn_connect -grid core -layers $pair -cut_pitch $top_cut_pitch
  } else {
    add_pdn_connect -grid core -layers $pair
  }
}

# ============================================================================
# Tile grid
# ============================================================================

# The tiles' M5 straps are their supply pins. The top's M6 straps cross them.
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE \
  -halo $pdn_tile_halo
foreach pair $tile_connects {
  add_pdn_connect -grid tiles -layers $pair
}

pdngen

save_stage $build/3_pdn.odb

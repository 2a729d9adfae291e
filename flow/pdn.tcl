# ============================================================================
# pdn.tcl  Supply rails and straps
# ============================================================================

source flow/common.tcl

read_db $build/2_floorplan.odb
set_thread_count $thread_count

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers

foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width $rail_width -pitch $rail_pitch -offset 0 -followpins
}

foreach strap $straps {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

foreach pair $grid_connects {
  add_pdn_connect -grid core -layers $pair
}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage $build/3_pdn.odb

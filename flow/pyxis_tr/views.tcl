# ============================================================================
# views.tcl  Hand-off views of the routed top
# ============================================================================

source flow/pyxis_tr/session.tcl

set views $build/views
file mkdir $views

# ============================================================================
# Abstract, netlist and constraints
# ============================================================================

# The physical views, or the timing views of the corner named
if {$::env(VIEW) eq "physical"} {
  open_top $build/final.odb SS {LVT RVT SLVT}
  set ::clock_tree_built 1
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]

  write_abstract_lef -bloat_occupied_layers $views/$design_top.lef

  # Fill and taps carry no logic, so the netlist leaves them out.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$design_top.v
  write_sdc -no_timestamp $views/$design_top.sdc
} else {

  # ============================================================================
  # Parasitics and Liberty at one corner
  # ============================================================================

  # One corner a session: with several loaded, every view takes the slow
  # corner's clock-to-output.
  set corner $::env(CORNER)
  set tag    [string tolower $corner]

  open_top $build/final.odb $corner {LVT RVT SLVT}

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $views/${design_top}_$tag.spef

  set ::clock_tree_built 1
  read_sdc constraints/pyxis_tr/views.sdc
  set_propagated_clock [all_clocks]

  write_timing_model -library_name ${design_top}_$tag -cell_name $design_top $views/${design_top}_$tag.lib

  # The routed timing of the top is read by sign-off and by the flat timing
  # check. These sessions wrote figures of their own until run top-r13, from
  # the functional SDC read over views.sdc, which then mixed both sets of
  # constraints (setup +82.6 ps, hold -44.8 ps at SS there, against sign-off's
  # -37.1 and -8.0 ps); they write none now.
}

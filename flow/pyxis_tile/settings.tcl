# ============================================================================
# settings.tcl  Tile flow settings by stage
# ============================================================================

# ============================================================================
# Level
# ============================================================================

set design_top   pyxis_tile
set rtl_files    [concat [list rtl/clock_gate.sv] [lsort [glob rtl/pyxis_tile_*.sv]] [list rtl/pyxis_tile.sv]]
set rtl_includes {rtl}
set clock_port   clk
set clock_period 941
set thread_count 8
set site         asap7sc7p5t
set flop_vt      LVT

# ============================================================================
# Synthesis
# ============================================================================

set synth_vts      {LVT RVT}
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# Delay-oriented ABC script, with no adder map ahead of it
set abc_script {
  &get -n
  &st
  &dch
  &nf
  &st
  &syn2
  &if -g -K 6
  &synch2
  &nf
  &st
  &syn2
  &if -g -K 6
  &synch2
  &nf
  &put
  buffer -c
  topo
  stime -c
  upsize -c
  dnsize -c
}

# ============================================================================
# Floorplan
# ============================================================================

set target_utilization 0.58
set aspect_ratio       [expr {86.0 / 52.0}]
set core_margin        1.08

set pin_layer  M5
set pin_edge   south
set pin_length 0.240

set tap_cell     TAPCELL_ASAP7_75t_L
set tap_distance 25

# ============================================================================
# Power grid
# ============================================================================

set rail_layers {M1 M2}
set rail_width  0.018
set rail_pitch  0.54

# layer width spacing pitch offset
set straps {
  {M5 0.12 0.072 5.4 0.300}
}
set grid_connects {{M1 M2} {M2 M5}}
set supply_pin_layers {M5}

# ============================================================================
# Scan
# ============================================================================

set scan_enable_port scan_en
set scan_in_port     scan_in
set scan_out_port    scan_out
set scan_strip_width 4.0
set chain_density    0.62

# ============================================================================
# Placement
# ============================================================================

set min_routing_layer M2
set max_routing_layer M5
set place_density     0.62

# ============================================================================
# Repair
# ============================================================================

set repair_vts             {LVT RVT SLVT}
set repair_corners         {SS FF}
set setup_margin           20
set hold_margin            5
set max_repair_utilization 70

# ============================================================================
# Clock tree
# ============================================================================

set port_buffer      BUFx2_ASAP7_75t_L
set cts_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer  BUFx12_ASAP7_75t_L
set clock_min_layer  M4
set clock_wire_layer M5
set cts_setup_margin 20

# Port registers are reported against 30 ps from the mean clock arrival, the
# tighter of the two sign-off bounds (30 ps or 5% of the period).
set port_arrival_window 30

# Flat timing of a tile inside the top reads hold 4 to 6 ps worse than the
# tile alone. A margin of 10 ps here left 4.9 ps after extraction (run tile-r1),
# so 15 ps is used to keep that loss covered.
set cts_hold_margin  15

# ============================================================================
# Global route
# ============================================================================

# With 0.25 on every layer the first route put 39% of M2 and 51% of M3 in
# use and left M4 and M5 at 5%. M2 also carries the rails and the access to
# every cell pin, so it is derated most and wires move up.
set layer_adjustments {
  M2 0.50
  M3 0.35
  M4 0.20
  M5 0.20
}
set congestion_iterations 100

# Repair on the route estimate. Sign-off read 3 to 14 ps more setup than
# the route estimate in four builds (runs/tile-repeat.rst).
set route_setup_margin 10
set route_hold_margin  15
set route_slew_margin  30

# ============================================================================
# Detailed route
# ============================================================================

set route_end_iteration 64

# ============================================================================
# Finish
# ============================================================================

# The placer matches a filler's implant to its neighbours, so every Vt that
# the tile uses needs its own fillers.
set fill_cells {
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

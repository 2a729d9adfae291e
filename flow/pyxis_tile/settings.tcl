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

# ============================================================================
# settings.tcl  Top-level flow settings by stage
# ============================================================================

# ============================================================================
# Level
# ============================================================================

set design_top   pyxis_tr
set rtl_files    [lsort [glob rtl/*.sv]]
set rtl_includes {rtl}
set clock_period 941
set thread_count 6
set site         asap7sc7p5t
set flop_vt      LVT
set func_sdc     constraints/pyxis_tr/func.sdc

# ============================================================================
# Tile views
# ============================================================================

# Copies of the routed tile's abstract, Liberty and netlist, which make
# renews only when their content changes
set tile_master  pyxis_tile
set tile_views   build/pyxis_tr/tile
set tile_netlist $tile_views/pyxis_tile.v
set tile_lef     $tile_views/pyxis_tile.lef
set tile_lib     [dict create \
  SS $tile_views/pyxis_tile_ss.lib \
  TT $tile_views/pyxis_tile_tt.lib \
  FF $tile_views/pyxis_tile_ff.lib]

# ============================================================================
# Synthesis
# ============================================================================

# DFFASRHQNx1 stays usable, because the reset synchronizers need it.
set synth_vts      {LVT RVT}
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}

set carry_map      kogge-stone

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

# Tile columns run west to east, and the spine runs between the two rows.
set tile_columns  8
set channel_width 8.0
set channel_limit 10.0
# Every west and east pin wire and port register output crosses the spine at
# its ends. A spine of 55.08 um left 741 overflow at global route and one of
# 60.48 um 102 with the lower adjustments below (run top-r7).
set spine_height  72.0
set edge_margin   4.0
set macro_halo    1.0

# Tiles step on 0.432 um in x (8 sites, 9 M5 tracks) and 0.54 um in y (2 rows),
# so that every tile pin lands on a top M5 track in either orientation.
set macro_step_x 0.432
set macro_step_y 0.54

set west_layers    {M4 M6}
set east_layers    {M4 M6}
set north_layers   {M5 M7}
set row_pin_layers {M6}
# Share of a side's pins over each tile row; the spine takes the rest
set row_pin_share  0.20
set pin_length   0.240

# North pins span this many channel widths, centred on the central channel
set north_window 3.0

# Port registers by instance name, held at their own end of the spine
set west_port_registers {block_samples* block_valid*}
set east_port_registers {east_*}
# A region of 45 um spread the east port registers across the eastern tap
# and lengthened every pin wire, because placement puts the registers at the
# far side of the region. The pins now run over the tile rows too, and the
# region is back at 20 um.
set port_region_width   20.0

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
  {M5 0.12  0.072 5.4  0.300}
  {M6 0.288 0.096 5.4  0.513}
  {M7 0.544 0.096 10.8 1.000}
}
set grid_connects  {{M1 M2} {M2 M5} {M5 M6} {M6 M7}}
set tile_connects  {{M5 M6}}
# Clearance of the top's straps from the tiles, west, south, east and north.
# The spine's rows end at the tiles' 1.0 um placement halo, and with the same
# clearance the M5 straps stopped 0.096 um further out, 7 nm short of the
# VSS rail of the spine's top row (142.004 against 142.011 um) and of its
# bottom row: those rails reached no strap, and the cells on them drew their
# ground along 390 um of M1 and M2 (VSS drop 3.58%, run top-r13-so1). At
# 0.8 um the straps pass the last rails of the spine by 0.18 um.
set pdn_tile_halo  {1.0 0.8 1.0 0.8}
set top_cut_pitch  {0.34 0.08}

# ============================================================================
# Scan
# ============================================================================

set scan_enable_port scan_en
set scan_in_port     scan_in
set scan_out_port    scan_out
set chain_density    0.60

# Below the floorplan check's 1,200, so that a chain with two whole tiles
# still fits
set chain_limit      1150

# ============================================================================
# Placement
# ============================================================================

set min_routing_layer M2
set max_routing_layer M7
# Cells take about 5,600 um2 of the spine's 28,000. At 0.60 placement packed
# them into clumps, where detailed routing met 21,733 violations on M2 to M4
# in its first pass (run top-r10). At 0.35 the tree met setup and global route
# read -304 ps against -551 ps at 0.45 (runs top-r11b and top-r11c).
set place_density     0.35

# Sites of padding at each side of a port register, so that the registers
# spread over their region and do not pack at its inner edge
set port_padding      6

# ============================================================================
# Repair
# ============================================================================

set repair_vts             {LVT RVT}
set clock_ports            {clk fabric_clk}
# Buffer that repair puts at a port wired straight to logic
set port_buffer            BUFx4_ASAP7_75t_L
set repair_corners         {SS FF}
set setup_margin           0
set hold_margin            0
set max_repair_utilization 70

# Fanout at which electrical repair splits a net. Neither the kit's Liberty
# nor the constraints limit fanout, and one BUFx10 on 114 shifter selects of
# segment 0 read 160 ps of slew on the placement estimate, 248 ps on the
# route estimate and 348 ps extracted, against 320 ps (run top-r14).
set repair_max_fanout      32

# ============================================================================
# Clock tree
# ============================================================================

# The platform's clock wire estimate is 51 ohm/um, and the tree is routed on
# M5 and above at about 19 ohm/um.
set clock_wire_layer  M5
set clock_layers      M4-M7

set trunk_buffer      BUFx16f_ASAP7_75t_L
set tree_root_buffer  BUFx12f_ASAP7_75t_L
set tree_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cluster_size      20
set cluster_diameter  40

# Tap, gate and tile balance after the tree. A BUFx8 driving another one
# takes about 24 ps at SS.
set balance_buffer    BUFx8_ASAP7_75t_L
set balance_step      24.0
set balance_rounds    8

# From the tree on, repair may use SLVT. The tile outputs leave 600 ps for
# the segment error sum, which its two adder levels and the trip from the
# outer tiles miss in LVT at SS.
set cts_vts           {LVT RVT SLVT}

# Clock and repair buffers are kept out of the port regions, like every cell
# that is not a port register, and may have to move half a region's width.
set legal_displacement {60 30}

set port_skew_limit   30.0
set cts_hold_margin   10
set cts_setup_margin  0

# Registers that capture the slot strobe and frame marker
set slot_port_registers {u_control.strobe_captured* u_control.u_recall_sequencer.frame_captured*}
set clock_slew_limit    60.0

# Leaf split after the tree (clock_split.tcl). Sign-off reads clock-pin slew
# at TT on the extracted layout, where top-r13's worst pin reached 86.0 ps
# against 61.8 ps on the tree's placement estimate (a factor of 1.39). The
# tree session has SS and FF loaded, and SS is the slower, so a target of
# 42 ps at SS on the estimate leaves the routed TT slew near 58 ps at worst.
set cts_leaf_slew_target 42.0
set cts_leaf_split_rounds 3
set clock_driver_ladder {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# ============================================================================
# Global route
# ============================================================================

# Share of each layer's tracks held back from the global router. With 0.15
# on M2 and 0.05 above, the router put 223 mm of wire on M2 and 232 mm on M4
# but only 104 mm on M6, and detailed routing met 21,733 violations, most of
# them on M2 to M4 (run top-r10). These values keep M2 and M3 for pin access
# and push long wires up; they move the route estimate by 13 ps only, since
# the slowest paths are set by the cells in the edge margins (run top-r11a).
set layer_adjustments {
  M2 0.50
  M3 0.30
  M4 0.20
  M5 0.10
  M6 0.05
  M7 0.05
}
set congestion_iterations 10

# Detailed routing starts with at most this many congested cells. A spine of
# 72.36 um left 36 and 45 (runs top-r9b and top-r10), all at the corners
# where the spine meets the outer tiles, in cells over the tile edge with 0
# to 3 tracks, which 40 congestion iterations did not clear either.
set congestion_cell_limit 50
set route_hold_margin     10
# Setup margin of each repair round on the route estimate, and the share by
# which electrical repair aims below the slew and capacitance limits. Top-r13
# lost 26 ps to legalization and the second route, and 11 ps more to
# extraction, after a repair to 0 ps. Extraction of top-r14 read 40% more
# slew than the route estimate on its widest net (248 to 348 ps) and 12%
# more capacitance on a tile output (4.96 to 5.53 fF, limit 5 fF).
set route_setup_margins   {25 15}
set route_slew_margin     30
set route_cap_margin      25
# Electrical repair leaves a net that a tile output drives as it is (the
# 4.96 fF estimate of top-r14 stayed under a 25% margin), and sign-off counts
# the tile pin's own capacitance in the load (g_tile[6] res_samples[26] read
# 5.565 fF, of it 1.04 fF the pin's, run top-r17-so1). A tile output whose
# net, every pin included, reads more than this on the first route estimate
# gets a buffer beside the pin: 20% below the 5 fF limit against the 12% by
# which extraction exceeded the estimate.
set tile_output_load      4.0

# ============================================================================
# Detailed route
# ============================================================================

set route_end_iteration 64

# Detailed routing is most of the run, and by then it runs alone
set route_threads       14

# ============================================================================
# ECO
# ============================================================================

# Repair on the extracted layout starts below these margins
set eco_setup_margin 5
set eco_hold_margin  5

# Threshold-voltage swaps (eco_vt.tcl): a cell gets faster only with this
# much hold slack on its pins, and slower only with this much setup slack;
# each round reads up to eco_vt_paths path ends.
set eco_hold_guard  15
# A slew miss fails sign-off, so its driver may step up with less hold
# slack. Top-r17's one miss (place23890, 330 ps against 320 ps at SS) had
# 15.0 ps; as LVT it reads 294 ps with 11.1 ps of hold.
set eco_slew_hold_guard 5
set eco_setup_guard 30
set eco_vt_rounds   8
set eco_vt_paths    2000

# The ECO stages time the typical corner too, for the clock-pin slew, which
# sign-off judges there (limit 60 ps). The target leaves 5 ps for the
# rerouted leaves. A leaf above it is split in two, a single load's driver
# steps up the ladder.
set eco_corners           {SS TT FF}
# Buffer ECO (eco_buffer.tcl): a net gets a buffer when a pin reads over the
# kit's 320 ps slew limit less a share, or a tile output over a load, every
# pin included. The first round aims below the limits, since its route
# moves the other nets' slew by up to 4% (runs/eco-route.rst). The second
# mends only what that route left near or over them, so that it routes
# again only for a real miss.
set eco_slew_limit         320.0
set eco_slew_margins       {5 1}
set eco_tile_output_loads  {4.5 4.95}
# The buffer ECO puts a delay cell ahead of each endpoint whose hold slack
# the threshold-voltage ECO left under the round's margin (ps), the
# smallest of these cells whose delay at FF (ps, at 10 ps of input slew and
# 0.72 fF) covers it.
set eco_buffer_hold_margins {5 0}
set eco_hold_cells {
  HB1xp67_ASAP7_75t_R 13
  HB2xp67_ASAP7_75t_R 20
  HB3xp67_ASAP7_75t_R 28
  HB4xp67_ASAP7_75t_R 36
}
# The route of a round along the kept guides gives up after this many
# passes, and the design is routed again from a new global route
# (eco_route.tcl).
set eco_route_end_iteration 30

# ============================================================================
# Clock ECO
# ============================================================================

# A leaf whose routed clock pin reads above the 60 ps limit less this margin
# (ps, at TT) gets its driver's faster threshold voltage (eco_clock.tcl)
set eco_clock_margin 1.0

# ============================================================================
# Finish
# ============================================================================

# The placer matches a filler's implant to its neighbours, so every Vt that
# the top uses needs its own fillers (LVT alone stopped the first finish of
# top-r13 with DPL-0050, no fillers for RVTN).
set fill_cells {
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
set rcx_rules  $platform/rcx_patterns.rules

<!-- ==========================================================================
     README.md  Pyxis-TR timing-recovery interpolator and phase cache
     ========================================================================== -->

# Pyxis-TR

Pyxis-TR is the timing-recovery interpolator and clock-phase cache of one lane
of an eight-lane 800G coherent receiver for optically switched data-center
links, hardened on ASAP7 at 1.0625 GHz. Every cycle it resamples 32 samples on
each of four streams (XI, XQ, YI, YQ) with a 5-tap, 64-phase polyphase
interpolator, trims phase and frequency on each slot's preamble with a Gardner
detector, and recalls the stored phase of every new source from a 32-entry
phase cache at the slot strobe. It is built as 16 copies of one hardened tile
`pyxis_tile` around a spine, timing loop, phase cache and AHB-Lite registers in
the top `pyxis_tr`.

![Routed top, run top-r23](runs/pyxis_tr_final.png)

Version: release 1.1, tag `v1.1` (runs/release-1.1.rst). Against release
1.0.1 it changes the AHB-Lite slave, which now takes the compute reset's
view on `fabric_clk` through a synchronizer before any decision, and the
read-data register, which keeps its value through a compute reset
(commit f573a1e, runs/top-r23.rst). The tile is unchanged and was rebuilt
equal. The top was laid out again (run top-r23), with a new last ECO
stage that gives a leaf driver near the clock-pin slew limit a faster
threshold voltage (commit bb83c9e).

The tile `pyxis_tile` (run tile-r5) and the top `pyxis_tr` (run top-r23)
each give **SIGNOFF PASS** in one `make signoff` at commit bb83c9e, and
every own check in that run passes: 9 passed, 0 failed (runs/top-r23.rst
and runs/signoff-clean.txt). The top's sign-off reads setup +8.3 ps at
SS, hold +5.9 ps at FF, no pin over a slew or capacitance limit,
port-register skew 19.3 ps at SS, clock-pin slew 59.0 ps at TT and a
static drop of 1.19% on VDD. The tile's reads setup +22.2 ps and hold
+14.7 ps. Flat timing across the hierarchy reads +12.7 ps of setup at SS,
where the top's sign-off, which times the tiles by their Liberty views,
reads +8.3 ps, and +5.9 ps of hold at FF. `signoff run --release` passes at
both levels (runs/release-1.1.rst). signoff/pending is empty.

The RTL's last change is commit f573a1e (the reset view above). The
routed tile is shown in runs/pyxis_tile_final.png, the placed top in
runs/pyxis_tr_placed.png.

## Targets and results

The following table compares the specification's targets with the figures
measured so far. Every figure names the run that made it (runs/runs.csv) and
the commit it was made from. Sign-off figures come from `signoff run` on the
named layout.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 32 samples per stream per cycle | 32 | bench `test=workload`, 1332e36 |
| West-to-east latency | at most 15 cycles, constant | 6, spread 0 in every run | bench, all 12 runs, 1332e36 |
| Recall-to-apply | at most 7 cycles | 6 | bench, 1332e36 |
| Bit-exact against the model | every output bit | 0 mismatches | bench `test=trace`, 1332e36 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | tile-r5-so4 in run top-r23, bb83c9e |
| Tile setup at SS, signed off | slack at least 0 | +22.2 ps | tile-r5-so4 |
| Tile hold at FF, signed off | slack at least 0 | +14.7 ps | tile-r5-so4 |
| Tile port-register skew | 30 ps | 13.6 ps at SS | tile-r5-so4 |
| Tile clock-pin slew at TT | 60 ps | 18.4 ps | tile-r5-so4 |
| Tile IR drop | 1.5% (tile share of 3%) | VDD 0.22%, VSS 0.20% | tile-r5-so4 |
| Tile utilization | 58% | 58.9% (final, fill apart) | tile-r5-so4 |
| Tile DRC, LVS | no class beyond a stock block's | 0 violations, LVS clean | tile-r5-so4 |
| Tile repeatability | equal results from equal inputs | final DEF equal in four builds (md5 3c9119e6) | tile-r5, runs top-r21, top-r22 and top-r23 (runs/tile-repeat.rst) |
| Top repeatability | equal results from equal inputs | release 1.0.1's layout: synthesis netlist to final DEF and GDS equal in two builds (runs/top-r22.rst); the top-r23 layout was built once | top-r21, top-r22 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | top-r23-so2, bb83c9e |
| Top setup at SS | slack at least 0 | +8.3 ps (segment 1's window register into tile 7) | top-r23-so2 |
| Top hold at FF | slack at least 0 | +5.9 ps, func and shift (a phase-cache scan path) | top-r23-so2 |
| Top port-register skew | 30 ps | 19.3, 15.0 and 12.4 ps at SS, TT and FF (limit 47.05 ps in sign-off) | top-r23-so2 |
| Top clock-pin slew at TT | 60 ps | 59.0 ps, 0 of 7,098 pins over | top-r23-so2 |
| Top IR drop | 1.5% (top share of 3%) | VDD 1.19%, VSS 1.16% | top-r23-so2 |
| Top electrical limits | slew 320 ps, tile inputs 45 ps, tile outputs 5 fF, a buffer at every port | 0 pins over at every corner; worst tile input 43.8 ps at SS, worst tile output 4.61 fF at FF; every port buffered | top-r23-so2 |
| Top routing, DRC, LVS | no open, short or class beyond a stock block's | pass | top-r23-so2 |
| Top global route | no overflow | 0 on every layer | top-r23 |
| Top detailed route | no violation | 0 after 9 passes (43 min), and 0 after 8 passes of the buffer ECO's route (36 min), 14 threads | top-r23 |
| Power at TT on the workload | reported | 136.4 mW | top-r23-so2 |
| Flat timing across the hierarchy | slack at least 0 | setup +12.7 ps at SS (func), budget reference pins equal sign-off's; into the tiles +20.3 ps and out of them +51.2 ps at SS; hold +5.9 ps at FF in func and shift | `make flat-timing` in run top-r23 |
| SLVT share | at most 28% of cells | 1.0% (2,226 of 220,628 cells, top and 16 tiles) | `make slvt-share` in run top-r23 |
| Channels between tiles | at most 10 um | 8.208 um | top-r23 |
| Tile cells | about 10,700 (specification section 1) | 10,720 placed | tile-r5 |
| Top cells, own logic | 20,000 planned (cap 40,000) | 31,216 buffers and ties aside (sign-off size) | top-r23-so2 |
| Whole design | about 220,500 cells (specification section 1) | 220,628 cells, top and 16 tiles | `make slvt-share` in run top-r23 |
| Die outline | 394.416 x 213.84 um (specification 9.1) | 84,342 um2, goal met at both levels | top-r23-so2, tile-r5-so4 |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 100% (458 lines, 190 branches) | tile-r5-so4, top-r23-bench at 914cd35 |
| Mutants | 26 of 30, 14 of 20 in control | tile 30 and 18, top 30 and 18 | tile-r5-so4, top-r23-bench at 914cd35 |
| Scan flush | every chain | tile 1 chain of 560 flops; top 20 chains, 16,052 flops with the tiles', longest 1,150; all pass | `make scan-flush` in run top-r23 |
| Top scan chains | near 1,000 flops, at most 1,200 | 20 chains, longest 1,150, 0 broken | floorplan check of the final top-r23 layout |
| Four-state reset | no control output unknown | pass | `make four-state` in run top-r23 |

The tile is far below its planned size because its coefficient ROM stores Booth
selects, so no array multiplier is built (runs/tile-taps.rst). Nothing was
added to reach the planned size.

## Open items

Each miss of the last sign-off stands in signoff/pending with its figure.
The following items are open or were found on the way:

- The route estimate reads less slew than extraction on long nets, since
  OpenRCX puts a segment's coupling at one end and M6 bus wires couple 32%
  more than the platform's values (runs/route-estimate.rst). Per-layer
  values for the route stage are proposed there and not yet applied: a
  change of the route stage needs a route of the whole top to judge. The
  route stage still repairs at 30% below the limits, and the buffer ECO
  mends what is left on the extracted route.
- The buffer ECO (flow/pyxis_tr/eco_buffer.tcl, eco_buffer_apply.tcl,
  eco_route.tcl) routes every wire again along the route stage's guides,
  which takes as long as the first detailed route (about 50 minutes on 14
  threads). An incremental route of its new nets alone stalls on wires
  that the router may not move (runs/eco-route.rst). Its hold repair
  places delay cells by their FF delay from the Liberty tables, not by a
  timing query after each insertion.
- Cells on a scan input's way to a port register join the port regions at
  placement and leave them before each legalization of the route stage
  (13 cells in the release run). The session's region rule is shared by
  every stage from placement on, so taking them out at placement needs a
  new placement of the top; their placement inside the regions was not
  seen to cost timing in the runs since top-r17.
- The top's repairs split nets above 32 loads and bar the hold cells
  HB1xp67 and HB2xp67 outside hold repair and the ECO's own hold cells
  (they were taken as wire repeaters 1,165 times in top-r16).
- The threshold-voltage ECO and the buffer ECO choose their changes in a
  session that extracts the layout, and extraction rewrites the session's
  wires (a layout saved from it lost 1,200 M2 wires and vias in run
  top-r14-so1). Each therefore lists its changes, and a second session
  makes them on the routed checkpoint.
- Detailed routing of the top takes about 50 minutes on 14 threads and
  25 GB, so it cannot run beside a second route.
- The route stage's last electrical repair is followed by a new global
  route of every net and no repair (runs/top-r22.rst, section 4). In
  top-r23 its estimate ended at -15.5 ps of setup (scan_in[3] into tile 3)
  and -3.1 ps of hold, while extraction of the detailed route read +8.5 ps
  and -8.9 ps; the ECO stages mend the rest. The route stage itself was not
  changed.
- The release's margins are small in places: clock-pin slew 59.0 ps
  against 60 ps at TT, after the clock ECO swapped two leaf drivers to
  SLVT, the last step there is; hold +5.9 ps at FF; a tile input at 43.8
  ps against its 45 ps slew limit (sign-off run top-r23-so2). The tree's
  leaf split ended at 54.1 ps at SS against its 42 ps target after three
  rounds, and its cause was not read (runs/top-r23.rst, section 5).
- The crossing of the compute reset's view into the AHB-Lite slave's
  synchronizer is not judged by sign-off: an entry for it matches no
  crossing, because the crossing search does not follow `rst_n` through
  the asynchronous clear of a `reset_sync`. The configuration names it in
  a comment, and `make reset-view` checks that the view reaches only the
  synchronizer's first stage (runs/top-r23.rst, section 2).
- Both clean builds were made on this machine; a build on another machine
  was not made.
- The buffer ECO's checkpoints are named by what the next stage does:
  12_eco_route holds the buffered, unrouted layout that eco_route.tcl
  routes into 12_eco_buffer (flow/pyxis_tr/rules.mk, eco_round).
- The hand-off check compares its timing with figures from the same
  OpenSTA, checks the GDS only by its top cell, outline and tile copies,
  and some of its items were not seen to fail (link, parasitics, WNS and
  TNS comparisons, the time-out path). The resolved SDC of each corner
  holds one value a port, valid at that corner only. Liberty views list
  VDD and VSS as plain pins.
- The static drop budget is shared as 1.5% for the tile and 1.5% for the
  top out of 3% a rail; no share is held back for the chip's own grid.
- Until run top-r9, flat synthesis merged the four segment copies of the
  phase, valid and preamble registers into segment 0's, so one register
  drove the window shifters of the whole die. Synthesis now keeps them.
- The four-state check is optimistic where a `case` default reloads a
  register.
- Two tile mutants survive (the Gardner stage's clock-gate enable stuck at 1,
  and its reset term stuck at 0). Both leave every port unchanged once the
  first reset has acted.
- Two top mutants survive, and both are equivalent at the top's ports. Tile
  13's `product_valid` stuck at 1 changes only the tile's `res_valid` and
  `ted_valid`, which the top leaves unread for that tile, since the product
  register is still gated by the window valid. `!access_write` stuck at 1 in
  the register bank's read data loads `read_data` at write applies too, but
  HRDATA samples it only when a read finishes, after that read's own apply
  has loaded it again. A scratch run of all 12 bench runs with each mutation
  compared the ports cycle by cycle and found no difference. The second
  argument rests on the minimum `fabric_rst_n` length of the specification.

## Using the repository

The project's test command is `.ci/run`, which runs `make ci`: the model's own
checks, the reset view check with its failing case, `signoff run --only lock,design,bench,mutants,coverage` at both levels,
the tile's flow through placement with its failing cases, `signoff run --early`
on the placed tile and on the synthesized top (with the placed tile's views),
and the floorplan and scan check of the placed tile. It ends with a line
`N passed, M failed`.

| Command | What it does |
|---|---|
| `make tile` | tile synthesis to GDS, routed views and pictures |
| `make top` | the top from synthesis to GDS and views, reading the routed tile's views |
| `make signoff` | both levels to GDS, the `signoff` command at both levels, and the project's own checks with their failing cases |
| `make scan-flush four-state` | scan flush of every chain on the final netlists, four-state reset simulation |
| `make reset-view` | the compute reset's view on `fabric_clk` reaches only a synchronizer's first stage in the elaborated RTL; `make reset-view-bad` shows it failing on the unsynchronized slave |
| `make final-checks` | flat timing across the hierarchy, SLVT share, final utilization and channels |
| `make handoff` | the hand-off folder build/handoff from the final databases of both levels (GDS, LEF, netlists with and without supply pins, Liberty, SPEF, stand-alone SDC and timing at SS, TT and FF, manifest; `HANDOFF_RUN` names the run), then `make handoff-check`, which reads it back in fresh OpenROAD sessions; `make handoff-check-bad` shows that check failing |
| `make model` | the Murphi models (outside CI; needs the Debian package rumur) |
| `make ci` | the landing checks |

Stages are keyed on the content of their inputs, so a fresh checkout over an
existing build/ redoes only the stages whose inputs changed. build/ may be a
link to a cache folder.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS counts as signed off), Yosys with read_slang,
OpenROAD and OpenSTA, KLayout with its Python module (`$PYTHON_EXE`),
Verilator, Icarus Verilog, Python 3, GNU make, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, and, for `make model` only, rumur.

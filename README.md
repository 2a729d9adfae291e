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

![Routed top, run top-r21 (rebuilt equal in run top-r22)](runs/pyxis_tr_final.png)

Version: release 1.0.1, tag `v1.0.1` (runs/release-1.0.1.rst). Its layouts
are those of release 1.0 (tag `v1.0`, runs/release-1.0.rst), rebuilt equal;
it corrects the flat timing check (runs/flat-timing.rst). Its build inputs
are those of commit 125a0a9, on which the last `make signoff` ran. The
commits after it change documents and records, and the comments and
messages of the flat timing check (9183aef), which was run again with its
bad cases on that run's build and passed with the same figures.

The tile `pyxis_tile` (run tile-r5) and the top `pyxis_tr` (run top-r22)
each give **SIGNOFF PASS** in one `make signoff` of a fresh clone of commit
125a0a9 into an empty build folder, and every own check in that run passes:
8 passed, 0 failed (runs/top-r22.rst and runs/signoff-clean.txt). The run
rebuilt the tile's and the top's final layouts equal to those of runs
tile-r5 and top-r21 (final DEF and GDS). The top's sign-off reads setup
+2.5 ps at SS, hold +6.3 ps at FF, no pin over a slew or capacitance
limit, port-register skew 21.7 ps at SS, clock-pin slew 45.4 ps at TT and
a static drop of 1.19% on VDD. The tile's reads setup +22.2 ps and hold
+14.7 ps. Flat timing across the hierarchy reads the top's +2.5 ps of
setup at SS and +6.3 ps of hold at FF. `signoff run --release` passes at
both levels (runs/release-1.0.1.rst). signoff/pending is empty.

The RTL is frozen at commit f0dabfd. Its last change, the carry-save error
sums, came from run top-r8. The routed tile is shown in
runs/pyxis_tile_final.png, the placed top in runs/pyxis_tr_placed.png.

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
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | tile-r5-so3 in run top-r22, 125a0a9 |
| Tile setup at SS, signed off | slack at least 0 | +22.2 ps | tile-r5-so3 |
| Tile hold at FF, signed off | slack at least 0 | +14.7 ps | tile-r5-so3 |
| Tile port-register skew | 30 ps | 13.6 ps at SS | tile-r5-so3 |
| Tile clock-pin slew at TT | 60 ps | 18.4 ps | tile-r5-so3 |
| Tile IR drop | 1.5% (tile share of 3%) | VDD 0.22%, VSS 0.20% | tile-r5-so3 |
| Tile utilization | 58% | 58.9% (final, fill apart) | tile-r5-so3 |
| Tile DRC, LVS | no class beyond a stock block's | 0 violations, LVS clean | tile-r5-so3 |
| Tile repeatability | equal results from equal inputs | final DEF equal in three builds (md5 3c9119e6) | tile-r5, runs top-r21 and top-r22 (runs/tile-repeat.rst) |
| Top repeatability | equal results from equal inputs | synthesis netlist, placement and tree checkpoints, global route DEF and guides, final DEF and GDS equal in two builds (final DEF md5 e97c05c4) | top-r21, top-r22 (runs/top-r22.rst) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | top-r22-so1, 125a0a9 |
| Top setup at SS | slack at least 0 | +2.5 ps (west_xi[104] to its port register) | top-r22-so1 |
| Top hold at FF | slack at least 0 | +6.3 ps, func and shift | top-r22-so1 |
| Top port-register skew | 30 ps | 21.7, 19.2 and 17.4 ps at SS, TT and FF (limit 47.05 ps in sign-off) | top-r22-so1 |
| Top clock-pin slew at TT | 60 ps | 45.4 ps, 0 of 7,096 pins over | top-r22-so1 |
| Top IR drop | 1.5% (top share of 3%) | VDD 1.19%, VSS 1.16% | top-r22-so1 |
| Top electrical limits | slew 320 ps, tile inputs 45 ps, tile outputs 5 fF, a buffer at every port | 0 pins over at every corner; worst tile input 44.8 ps, worst tile output 4.81 fF at FF; every port buffered | top-r22-so1 |
| Top routing, DRC, LVS | no open, short or class beyond a stock block's | pass | top-r22-so1 |
| Top global route | no overflow | 0 on every layer | top-r22 (equal to top-r21) |
| Top detailed route | no violation | 0 after 10 passes (53 min), and 0 after 8 passes of the buffer ECO's route (41 min), 14 threads | top-r22 (equal to top-r21) |
| Power at TT on the workload | reported | 136.4 mW | top-r22-so1 |
| Flat timing across the hierarchy | slack at least 0 | setup +2.5 ps at SS (func), budget reference pins equal sign-off's; into the tiles +16.1 ps and out of them +44.6 ps at SS; hold +6.3 ps at FF in func and shift | `make flat-timing` in run top-r22 |
| SLVT share | at most 28% of cells | 0.8% (1,740 of 220,967 cells, top and 16 tiles) | `make slvt-share` in run top-r22 |
| Channels between tiles | at most 10 um | 8.208 um | top-r22 |
| Tile cells | about 10,700 (specification section 1) | 10,720 placed | tile-r5 |
| Top cells, own logic | 20,000 planned (cap 40,000) | 31,220 buffers and ties aside (sign-off size) | top-r22-so1 |
| Whole design | about 220,500 cells (specification section 1) | 220,967 cells, top and 16 tiles | `make slvt-share` in run top-r22 |
| Die outline | 394.416 x 213.84 um (specification 9.1) | 84,342 um2, goal met at both levels | top-r22-so1, tile-r5-so3 |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 100% (460 lines, 191 branches) | tile-r5-so3, top-r22-so1 |
| Mutants | 26 of 30, 14 of 20 in control | tile 30 and 18, top 30 and 18 | tile-r5-so3, top-r22-so1 |
| Scan flush | every chain | tile 1 chain of 560 flops; top 20 chains, 16,050 flops with the tiles', longest 1,150; all pass | `make scan-flush` in run top-r22 |
| Top scan chains | near 1,000 flops, at most 1,200 | 20 chains, longest 1,150, 0 broken | floorplan check of the final top-r22 layout |
| Four-state reset | no control output unknown | pass | `make four-state` in run top-r22 |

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
- The route stage ends at -11.3 ps of hold at FF on a phase-cache scan
  path: its last electrical repair is followed by a new global route of
  every net and no hold repair (runs/top-r22.rst, section 4). The first
  buffer-ECO round mends it with a delay cell; the route stage itself was
  not changed.
- The release's margins are small in places: setup +2.5 ps at SS on a
  west input, a tile input at 44.8 ps against its 45 ps slew limit, and
  a tile output at 4.81 fF against 5 fF (sign-off run top-r22-so1).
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
checks, `signoff run --only lock,design,bench,mutants,coverage` at both levels,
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

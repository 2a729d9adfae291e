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

![Routed top, run top-r20](runs/pyxis_tr_final.png)

The design is **not signed off**. The tile `pyxis_tile` gives SIGNOFF PASS
on its routed layout (run tile-r4, rebuilt from the committed flow on a new
build machine; sign-off run tile-r4-so1, 26 checks passed). The top
`pyxis_tr` gives **SIGNOFF OPEN** (sign-off run top-r20-so1 on run top-r20,
excerpt in runs/top-r20-signoff.txt): 28 checks pass, among them slack
(setup +7.2 ps at SS, hold +7.4 ps at FF), clocks, ir, equiv, rtl, lvs,
drc on the drawn windows, routing and gatesim on the final netlist. Only
electrical stays open in signoff/pending: one pin, place23716/A, reads
337.5 ps against the 320 ps slew limit at SS (TT and FF pass). No tile
output is over its 5 fF. The project's flat timing across the hierarchy
passes (setup +4.2 ps at SS, hold +6.5 ps at FF; runs/top-r20.rst).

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
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks passed | tile-r4-so1 on tile-r4, a7e7979 |
| Tile setup at SS, signed off | slack at least 0 | +4.2 ps (tile-r3: +40.4 ps from the same inputs on an earlier machine) | tile-r4-so1 |
| Tile hold at FF, signed off | slack at least 0 | +6.5 ps | tile-r4-so1 |
| Tile port-register skew | 30 ps | 16.2 ps at SS | tile-r4-so1 |
| Tile clock-pin slew at TT | 60 ps | 18.2 ps | tile-r4-so1 |
| Tile IR drop | 1.5% (tile share of 3%) | VDD 0.20%, VSS 0.27% | tile-r4-so1 |
| Tile utilization | 58% | 58.9% (final, fill apart) | tile-r3, 3b016f1 |
| Tile DRC, LVS | no class beyond a stock block's | 0 violations, LVS clean | tile-r4-so1 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed, electrical open (one pin) | top-r20-so1 on top-r20, 467a7ed |
| Top setup at SS | slack at least 0 | +7.2 ps signed off (-8.9 ps on the new route before the second threshold-voltage ECO) | top-r20-so1 |
| Top hold at FF | slack at least 0 | +7.4 ps signed off (-1.2 ps before the second ECO) | top-r20-so1 |
| Top port-register skew | 30 ps | 15.7, 12.0 and 10.0 ps at SS, TT and FF (limit 47.05 ps in sign-off) | top-r20-so1 |
| Top clock-pin slew at TT | 60 ps | 54.2 ps, 0 of 7,096 pins over | top-r20-so1 |
| Top IR drop | 1.5% (top share of 3%) | VDD 1.19%, VSS 1.16% | top-r20-so1 |
| Top electrical limits | slew 320 ps, tile outputs 5 fF, a buffer at every port | 1 pin at 337.5 ps at SS (miss; 0 at TT and FF); 0 tile outputs over 5 fF; every port buffered | top-r20-so1 |
| Top routing, DRC, LVS | no open, short or class beyond a stock block's | pass (DRC on 176 of 880 windows) | top-r20-so1 |
| Top global route | no overflow | 0 on every layer, route stage and buffer ECO | top-r19, top-r20, 467a7ed |
| Top detailed route | no violation | 0 after 7 passes, 46 min on 14 threads | top-r20, 467a7ed |
| Flat timing across the hierarchy | slack at least 0 | setup +4.2 ps at SS, hold +6.5 ps at FF, func and shift | `make flat-timing` on top-r20-so1 and tile-r4-so1 |
| SLVT share | at most 28% of cells | 0.8% (1,840 of 220,500 cells, top and 16 tiles) | `make slvt-share` on top-r20 and tile-r4 |
| Channels between tiles | at most 10 um | 8.208 um | top-r20 |
| Tile cells | 24,000 planned (cap 48,000) | 10,738 placed | tile-r3 |
| Top cells, own logic | 20,000 planned (cap 40,000) | 31,220 buffers and ties aside (sign-off size); 48,594 in the final layout, fill and taps apart | top-r20-so1; top-r20 |
| Whole design | about 404,000 cells | 220,500 logic cells, top and 16 tiles | `make slvt-share` on top-r20 and tile-r4 |
| Die outline | reported for the limits | 394.416 x 213.84 um, 84,342 um2 (specification 9.1) | top-r20-so1 (die_area_um2) |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 99.6% and 99.5% | `signoff --only coverage`, 9b1e2ed |
| Mutants | 26 of 30, 14 of 20 in control | tile 30 and 18, top 30 and 18 | `signoff --only mutants`, tile 9b1e2ed, top f0dabfd |
| Scan flush | every chain | tile 1 chain of 560 flops; top 20 chains on the final netlist, longest 1,150 | `make scan-flush-top` on top-r20 views |
| Top scan chains | near 1,000 flops, at most 1,200 | 20 chains, longest 1,150, 0 broken, 0 mixing clocks | floorplan check of the final top-r20 layout |
| Four-state reset | no control output unknown | pass | `make four-state`, efd6bf2 |

The tile is far below its planned size because its coefficient ROM stores Booth
selects, so no array multiplier is built (runs/tile-taps.rst). Nothing was
added to reach the planned size.

## Open items

Each miss stands in signoff/pending with its figure. The main ones are these:

- electrical (sign-off run top-r20-so1): place23716/A reads 337.5 ps at
  SS against 320 ps. The buffer ECO (flow/pyxis_tr/eco_buffer.tcl) buffers
  every pin over 304 ps and every tile output over 4.5 fF after the first
  threshold-voltage ECO, then routes the whole design again; that new route
  put this pin over the limit, and the second threshold-voltage ECO could
  not mend it. A second round of the buffer ECO needs another whole route
  (46 minutes) and was not run. The route stage buffers every tile output
  over 4.0 fF on the first route estimate (commit 3206e87), since repair
  leaves nets that a tile pin drives alone (top-r17: g_tile[6]
  res_samples[26] at 5.565 fF); those buffers join no port region, which
  left g_tile[14] scan_out at 6.343 fF in top-r19 and is mended only by the
  ECO, where buffers join the region at their spot. An incremental route
  of a buffer ECO did not converge on the top (265 violations after 24
  passes, runs/top-r17.rst, section 7), so the ECO routes everything.
- The tile views carry on-chip variation and the input slew since run
  top-r16 (runs/top-r16.rst): write_timing_model drops every derate and
  times inputs at 0 ps of slew, which left the views' setup 17 to 41 ps
  short of flat timing. Flat timing of top-r17 now reads 3.4 ps below
  sign-off at the worst path.
- The top's repairs split nets above 32 loads (one BUFx10 on 114 loads read
  348 ps extracted in top-r14), and bar the hold cells HB1xp67 and HB2xp67
  outside hold repair (they were taken as wire repeaters 1,165 times in
  top-r16). Cells on a scan input's way to a port register leave the port
  regions before each legalization of the route stage; the session's
  region rule still joins them at placement, and taking them out there
  needs a new floorplan run.
- The clock and timing ECOs that moved cells out of the chain
  (eco_clock.tcl, eco.tcl) are removed: no build ran them. The leaf split
  that the clock ECO was written for runs after the tree
  (flow/pyxis_tr/clock_split.tcl), before any route.
- The tile rebuilt on this machine from the inputs of tile-r3 signs off
  with +4.2 ps of setup against +40.4 ps before (runs/tile-r4.rst); which
  step moved it was not read.
- The threshold-voltage ECO chooses its swaps in a session that extracts the
  layout, and extraction rewrites the session's wires; a layout saved from
  it lost 1,200 M2 wires and vias in the stream (run top-r14-so1). The ECO
  therefore only lists its swaps, and a second session makes them on the
  routed checkpoint. Trials of the ECO on placement estimates are not to be
  trusted: a swap drops the estimated parasitics of the cell's nets.
- Detailed routing of the top takes 50 minutes to 2 hours on 14 threads and
  25 GB (runs top-r14, top-r13), so it cannot run beside a sign-off run or
  a second route.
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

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

![Top after placement, run top-r6](runs/pyxis_tr_placed.png)

The design is **not signed off**. The tile `pyxis_tile` gives SIGNOFF PASS on
its routed layout (run tile-r3). The top `pyxis_tr` is placed with its clock
tree, but its global route does not converge at the west and east port edges,
so it has no detailed route, GDS or views yet. The RTL is not frozen, because
the top's open timing paths may still need RTL changes (section Open items).
The routed tile is shown in runs/pyxis_tile_final.png.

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
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks passed | tile-r3 layout, 3b016f1 |
| Tile setup at SS, signed off | slack at least 0 | +40.4 ps | tile-r3, 3b016f1 |
| Tile hold at FF, signed off | slack at least 0 | +7.8 ps | tile-r3, 3b016f1 |
| Tile port-register skew | 30 ps | 21.4 ps | tile-r3, 3b016f1 |
| Tile clock-pin slew at TT | 60 ps | 18.3 ps | tile-r3, 3b016f1 |
| Tile IR drop | 1.5% (tile share of 3%) | 0.22% | tile-r3, 3b016f1 |
| Tile utilization | 58% | 58.9% (final, fill apart) | tile-r3, 3b016f1 |
| Tile DRC, LVS | no class beyond a stock block's | 0 violations, LVS clean | tile-r3, 3b016f1 |
| Top setup at SS | slack at least 0 | -66.5 ps after the tree, on the segment 3 error sum (repair estimate, not extracted) | top-r6, d6044ec |
| Top hold at FF | slack at least 0 | +7.8 ps after the tree (estimate) | top-r6, d6044ec |
| Top port-register skew | 30 ps | 17.2, 14.5 and 13.3 ps at SS, TT and FF | top-r6, d6044ec |
| Top clock-pin slew at TT | 60 ps | 36.2 ps | top-r6, d6044ec |
| Top global route | no overflow | 558 overflow, 313 congested cells (11,748 and 3,186 in top-r4) | top-r6, d6044ec |
| Flat timing across the hierarchy | slack at least 0 | -223.3 ps setup at SS into the tiles (estimate) | `make flat-timing` on top-r3's tree |
| SLVT share | at most 28% of cells | 0.0% tile, 1.5% top | tile-r3, top-r6 |
| Channels between tiles | at most 10 um | 8.208 um | top-r6 |
| Tile cells | 24,000 planned (cap 48,000) | 10,738 placed | tile-r3 |
| Top cells, own logic | 20,000 planned (cap 40,000) | 41,837 after the tree (33,527 synthesized) | top-r6 |
| Whole design | about 404,000 cells | 16 x 10,738 + 41,837 = 213,645 | tile-r3, top-r6 |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 99.6% and 99.5% | `signoff --only coverage`, 9b1e2ed |
| Mutants | 26 of 30, 14 of 20 in control | tile 30 and 18, top 30 and 18 | `signoff --only mutants`, 9b1e2ed |
| Scan flush | every chain | tile 1 chain of 560 flops; top 20 chains on the placed netlist | `make scan-flush`, efd6bf2 |
| Four-state reset | no control output unknown | pass | `make four-state`, efd6bf2 |

The tile is far below its planned size because its coefficient ROM stores Booth
selects, so no array multiplier is built (runs/tile-taps.rst). Nothing was
added to reach the planned size.

## Open items

Each miss stands in signoff/pending with its figure. The main ones are these:

- The top's global route still overflows, now in one column over the west
  port registers and at the east corners of the spine (run top-r6: 558
  overflow, 313 congested cells). Spreading the west and east pins over the
  tile rows took it down from 11,748 (runs/top-r4.rst, runs/top-r6.rst).
  Lower cell density in the port regions is the next step. Without a route
  there is no top GDS, no top views and no complete top sign-off; the top's
  sign-off run stops on the missing layout.
- The segment error sum misses by 66.5 ps at SS after the tree in run top-r6
  (`g_segment[3]`, 44.8 ps in top-r5), since the tile's Gardner outputs leave
  600 ps for two adder levels and the trip from the outer tiles.
- Flat timing finds the window nets into the tiles about 130 ps worse than the
  top alone, because the tile views' input constraints do not depend on slew
  and the spine's window wires reach the tiles with about 600 ps of slew at SS.
  A slew limit on those nets in the top's constraints is the next step.
- The four-state check is optimistic where a `case` default reloads a
  register. The top's longest scan chain holds 1,211 flops against the
  floorplan check's 1,200, because its chain cuts fall between whole tiles.
- Two tile mutants survive (the Gardner stage's clock-gate enable stuck at 1,
  and its reset term stuck at 0). Both leave every port unchanged once the
  first reset has acted.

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

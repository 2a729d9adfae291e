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

![Placed top, run top-p2](runs/pyxis_tr_placed.png)

The design is **not signed off**. It has been carried through placement at both
levels; clock trees, routing, GDS and the full `signoff` run are the next step.

## Targets and results

The following table compares the specification's targets with the figures
measured so far. Every figure names the run that made it (runs/runs.csv) and
the commit it was made from.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 32 samples per stream per cycle | 32 | bench `test=workload`, 40bed26 |
| West-to-east latency | at most 15 cycles, constant | 6, spread 0 in every run | bench, all 11 runs, 40bed26 |
| Recall-to-apply | at most 7 cycles | 6 | bench, 40bed26 |
| Bit-exact against the model | every output bit | 0 mismatches in 11,555 traced cycles | bench `test=trace`, 40bed26 |
| Tile setup at SS, placed | WNS no worse than -47 ps | +54.0 ps, TNS 0 | tile-p10, ce4e476 |
| Tile hold at FF, placed | 0 ps | +5.0 ps | tile-p10, ce4e476 |
| Top setup at SS, placed | WNS no worse than -47 ps | -23.5 ps, TNS -205.6 ps | top-p2, 0902fd3 |
| Top hold at FF, placed | 0 ps | +7.7 ps | top-p2, 0902fd3 |
| Tile utilization | 58% | 57.7% | tile-p10, ce4e476 |
| SLVT share | at most 28% of cells | 0% (tile and top) | tile-p10, top-p2 |
| Tile cells | 24,000 planned (cap 48,000) | 10,534 | tile-p10, ce4e476 |
| Top cells, own logic | 20,000 planned (cap 40,000) | 37,618 placed (32,983 synthesized) | top-p2, 0902fd3 |
| Whole design | about 404,000 cells | 16 x 10,534 + 37,618 = 206,162 | tile-p10, top-p2 |
| Channels between tiles | at most 10 um | 8 um | top-p2 |
| Mutants | 26 of 30, 14 of 20 in control | bars met, 3 survivors listed | signoff `--only mutants` on the tile, 40bed26 |
| Static IR drop, timing at every corner after routing, DRC, LVS | per the limits | not run | |

The tile is far below its planned size because its coefficient ROM stores Booth
selects, so no array multiplier is built (runs/tile-taps.rst). Nothing was
added to reach the planned size.

## Status

Closed: the specification (doc/specification.rst), the interface
(doc/interface.rst), the review table (doc/design_review.rst), the bit-exact
model (model/), the RTL of all five units (rtl/), the bench with its 11 runs
(tb/), protocol models of the register handshake and the recall (model/murphi/),
the constraints of both levels by mode (constraints/), and the flow of both
levels through placement (flow/).

Open: clock trees, routing, GDS and views from routed databases, the full
`signoff` run at both levels, scan flush simulation, the four-state reset
simulation, flat timing across the hierarchy, coverage in CI, and RTL freeze.
The bench does not reach an absence of more than 2^20 cycles (the projection
is exact modulo 2^25 by construction and checked in the model only).

Three mutants of the tile survive the bench, each in logic whose effect does
not reach the ports: the Gardner stage's clock-gate enable stuck at 1, the
reset term of that enable stuck at 0, and the reset of the window-stage valid
flag removed. The worst placed path of the top runs from `ki_shift` through
the variable shift into the frequency integrator (run top-p2, -23.5 ps); it is
to be shortened by registering the shifted error one stage earlier. The top's
make rules are still keyed on file dates, so a fresh checkout rebuilds the
top with `make top`.

## Using the repository

The project's test command is `.ci/run`, which runs `make ci`: the model's own
checks, `signoff run --only lock,design,bench,mutants` at both levels, the
tile's flow through placement with its failing cases, `signoff run --early` on
the placed tile and the synthesized top, and the floorplan and scan check of the
placed tile. It ends with a line `N passed, M failed`.

| Command | What it does |
|---|---|
| `make tile` | tile synthesis, floorplan, power grid, scan, placement, views and picture |
| `make top` | the same for the top, reading the placed tile's LEF and Liberty |
| `make model` | the Murphi models (outside CI; needs the Debian package rumur) |
| `make ci` | the landing checks |

Stages are keyed on the content of their inputs, so a fresh checkout over an
existing build/ redoes only the stages whose inputs changed. build/ may be a
link to a cache folder.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off; only SIGNOFF PASS counts as signed off), Yosys with read_slang,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, Python 3, GNU make, the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and, for `make model` only,
rumur.

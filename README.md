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

![Routed top, run top-r13](runs/pyxis_tr_final.png)

The design is **not signed off**. The tile `pyxis_tile` gives SIGNOFF PASS on
its routed layout (run tile-r3, judged again in full at commit f0dabfd with
27 checks passed). The top `pyxis_tr` is routed with no router violation,
streamed and judged in full (sign-off runs top-r13-so1 and, with
--record, top-r13-so2 on run top-r13; excerpt in runs/top-r13-signoff.txt):
23 checks pass, among them routing (no open or short), DRC on the drawn
windows, LVS, grid, power and gatesim on the final netlist. Setup (-37.1 ps
at SS), hold (-8.0 ps at FF), clock-pin slew (86.0 ps at TT), the
electrical limits, the VSS drop (3.58%) and the tile scan pins in the
equivalence checks stand open in signoff/pending; the verdict was FAIL only
on the record row, which had nothing left to fail and is now removed.
The ECO stages that would
repair slack, slew and the clock leaves are written but stand out of the
chain, since their incremental detailed route has not yet finished on the
top (runs/top-r13.rst, section 5).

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
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks passed | tile-r3 layout, 3b016f1 |
| Tile setup at SS, signed off | slack at least 0 | +40.4 ps | tile-r3, 3b016f1 |
| Tile hold at FF, signed off | slack at least 0 | +7.8 ps | tile-r3, 3b016f1 |
| Tile port-register skew | 30 ps | 21.4 ps | tile-r3, 3b016f1 |
| Tile clock-pin slew at TT | 60 ps | 18.3 ps | tile-r3, 3b016f1 |
| Tile IR drop | 1.5% (tile share of 3%) | 0.22% | tile-r3, 3b016f1 |
| Tile utilization | 58% | 58.9% (final, fill apart) | tile-r3, 3b016f1 |
| Tile DRC, LVS | no class beyond a stock block's | 0 violations, LVS clean | tile-r3, 3b016f1 |
| Top setup at SS | slack at least 0 | -37.1 ps signed off, 40 of 15,951 endpoints (no ECO) | top-r13-so1 on top-r13 |
| Top hold at FF | slack at least 0 | -8.0 ps signed off, 3 endpoints (no ECO) | top-r13-so1 on top-r13 |
| Top port-register skew | 30 ps | passes in sign-off; 21.5, 17.3 and 15.1 ps at SS, TT and FF after the tree | top-r13-so1; top-r13 |
| Top clock-pin slew at TT | 60 ps | 86.0 ps at u_control.u_phase_cache.freq[122], 47 of 7,096 pins (miss) | top-r13-so1 on top-r13 |
| Top IR drop | 1.5% (top share of 3%) | VSS 3.58% at (222.7, 142.0) um (miss); VDD passes | top-r13-so1 on top-r13 |
| Top routing, DRC, LVS | no open, short or class beyond a stock block's | pass (DRC on 176 of 880 windows) | top-r13-so1 on top-r13 |
| Top global route | no overflow | 0 on every layer (45 congested cells in top-r10, 741 in top-r7a) | top-r13, c12bba3 |
| Top detailed route | no violation | 0 after 9 passes, 1 h 58 min on 14 threads | top-r13, 4830306 |
| Flat timing across the hierarchy | slack at least 0 | -58.6 ps setup at SS into g_tile[14], -8.0 ps hold at FF (miss) | `make flat-timing` on top-r13-so1 and tile-r3 |
| SLVT share | at most 28% of cells | 0.4% (800 of 215,867 logic cells, top and 16 tiles) | `make slvt-share` on top-r13 and tile-r3 |
| Channels between tiles | at most 10 um | 8.208 um | top-r13 |
| Tile cells | 24,000 planned (cap 48,000) | 10,738 placed | tile-r3 |
| Top cells, own logic | 20,000 planned (cap 40,000) | 44,057 in the final layout, fill and taps apart (33,585 synthesized; sign-off size passes) | top-r13 |
| Whole design | about 404,000 cells | 215,867 logic cells, top and 16 tiles | `make slvt-share` on top-r13 and tile-r3 |
| Die outline | reported for the limits | 394.416 x 213.84 um, 84,342 um2 (specification 9.1) | top-r13 floorplan log |
| Coverage | 90% of lines and branches | tile 100% and 100%, top 99.6% and 99.5% | `signoff --only coverage`, 9b1e2ed |
| Mutants | 26 of 30, 14 of 20 in control | tile 30 and 18, top 30 and 18 | `signoff --only mutants`, tile 9b1e2ed, top f0dabfd |
| Scan flush | every chain | tile 1 chain of 560 flops; top 20 chains on the final netlist, longest 1,150 | `make scan-flush-top` on top-r13 views |
| Top scan chains | near 1,000 flops, at most 1,200 | 20 chains, longest 1,150, 0 broken, 0 mixing clocks | `make top-check-final` on top-r13 |
| Four-state reset | no control output unknown | pass | `make four-state`, efd6bf2 |

The tile is far below its planned size because its coefficient ROM stores Booth
selects, so no array multiplier is built (runs/tile-taps.rst). Nothing was
added to reach the planned size.

## Open items

Each miss stands in signoff/pending with its figure. The main ones are these:

- Top slack misses by -37.1 ps of setup at SS and -8.0 ps of hold at FF
  (sign-off run top-r13-so1); flat timing reads -58.6 ps into g_tile[14]
  and the same hold miss. The clock-pin slew reaches 86.0 ps at TT on seven
  phase-cache entry leaves of 16 to 18 registers each (limit 60 ps; 61.8 ps
  on the tree's estimate), and 65 pins exceed the 320 ps slew limit at SS,
  11 tile outputs their 5 fF, and 12 ports have no buffer.
- The ECO stages (flow/pyxis_tr/eco_clock.tcl, eco.tcl) stand out of the
  chain: the clock ECO splits each such leaf in two (49.9 ps on the tree's
  estimate) and the timing ECO runs electrical, setup and hold repair, but
  their incremental detailed route has not finished on the top. The first
  attempt rerouted every net (the global router's own session writes guides
  for all nets; they are now cleared for nets that keep their wires), the
  second was killed for memory beside a sign-off run, and on the routed
  tile the same reroute kept 59 M1 and M2 spacing violations over four
  passes (runs/top-r13.rst, section 5).
- The static VSS drop of the top is 3.58% at (222.7, 142.0) um against its
  1.5% share; VDD passes. The cause is not yet read.
- equiv and rtl fail on the 16 tile `scan_in` pins, which the stitched
  chains drive and the RTL ties low: `[[inserted]]` takes top ports only, so
  they cannot be listed (a `tool:` row in signoff/pending). The scan flush
  on the final netlist shifts through all 20 chains and the tiles, and the
  other 1,744 tile inputs match. rtl also leaves one register undecided
  (u_control.u_recall_sequencer.product[21]).
- The timing figures that the top's view sessions write
  (final_timing_*.txt) are not used: those sessions read the functional SDC
  on top of views.sdc, and they disagree with sign-off.
- Detailed routing of the top takes about two hours on 14 threads and 25 GB
  (run top-r13), so it cannot run beside a sign-off run or a second route.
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

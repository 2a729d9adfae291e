.. ============================================================================
.. top-r20.rst  Buffer ECO and a new route of the whole top
.. ============================================================================

================================================
top-r20: Buffer ECO and a New Route of the Top
================================================

1. Run
======

Top-r20 is top-r19 with three stages after its threshold-voltage ECO
(flow/pyxis_tr/eco_buffer.tcl, rules.mk):

- 12_eco_route: on the extracted route after the ECO, a BUFx4 goes on
  every net with a pin over 304 ps of slew (320 ps less 5%), a driver over
  its capacitance limit, or a tile output over 4.5 fF, every pin included.
  A net that a tile pin drives gets its buffer 1.5 um outside the tile's
  edge, any other net at the middle between its driver and its loads. A
  buffer whose spot lies in a port region joins it. The new cells are
  legalized with every other cell locked, every signal and clock wire is
  taken out, and the whole design is routed globally again.
- 12_eco_buffer: detail_route.tcl on that global route.
- 13_eco_vt: the threshold-voltage ECO again, on the new route.

A trial of an incremental route of such buffers (14 of them on top-r17)
did not converge (runs/top-r17.rst, section 7), so the whole design is
routed again, as the route stage does.

The first three starts of 12_eco_route stopped or found too little:
report_check_types returns nothing (its report goes to the log), so no
slew target was read and only the six tile outputs were buffered; an
output port in the report stopped get_nets (STA-0100); and without the
port regions the buffers of g_tile[14] and g_tile[15] scan_out were
legalized 19 um west of their pins, where top-r19's repair buffer had
gone. Each was mended before the run below; the detailed route of the
first was stopped in its first pass.

2. Buffers
==========

15 nets got a buffer (build report eco_buffer_targets.rpt): six tile
outputs (g_tile[0] res_samples[0] and [2], g_tile[1] res_samples[3],
g_tile[8] res_samples[45], g_tile[14] and g_tile[15] scan_out), scan_out[17]
(379.7 ps at the port), place23433/A (368.7 ps) and seven more pins
between 304 and 318 ps. Legalization moved a new cell at most 10.2 um;
the tile-output buffers stand 2.2 to 11.8 um from their pins, those of
g_tile[14] and g_tile[15] scan_out in the east port region. On the new
global route setup read -17.0 ps and hold +7.3 ps (before: +5.4 and +5.9
ps extracted).

3. New route and threshold-voltage ECO
======================================

Detailed routing of the whole design again (14 threads) took 2,755 s with
a peak of 25.4 GB and ended with no violation after seven passes (13,088,
1,872, 1,076, 26, 5, 5, 0). The threshold-voltage ECO on that route read
-8.9 ps of setup and -1.2 ps of hold, and one pin over a limit,
place23716/A. It made 2 drivers faster for slew, 9 cells faster for setup
and 2 slower for hold (12 swaps), and ended at +7.2 ps of setup and
+2.5 ps of hold. place23716/A stayed at 337.5 ps against 320 ps: a pin
that the new route put over the limit, which no swap mends. No tile
output is over its limit, and no other pin.

The first start of this stage stopped: a procedure of eco_vt.tcl read the
report tag as a local variable. Since it read no checkpoint of its own,
the checkpoints 11_eco_vt to 12_eco_buffer were kept, with their stamps
written again and their dates renewed, and only 13_eco_vt and the finish
ran again.

4. Sign-off
===========

signoff run signoff/pyxis_tr.toml -j 8 --record (run top-r20-so1):
**SIGNOFF OPEN**, 28 checks passed, electrical open on one pin. Excerpt:
runs/top-r20-signoff.txt.

=================================  ==================  ==================  ==================
Figure                             top-r17-so1         top-r19-so1         top-r20-so1
=================================  ==================  ==================  ==================
Setup slack at SS (ps)             +7.6                +5.4                +7.2
Hold slack at FF (ps)              +5.4                +5.9                +7.4
Pins over 320 ps slew SS/TT/FF     0 / 0 / 0           1 / 1 / 1           1 / 0 / 0
Worst slew pin at SS (ps)          -                   368.7               337.5
Tile outputs over 5 fF             1 (5.565 fF)        1 (6.343 fF)        0
Port-register skew SS/TT/FF (ps)   14.0 / 11.0 / 10.3  12.5 / 11.5 / 11.4  15.7 / 12.0 / 10.0
Clock-pin slew at TT (ps)          52.2                50.2                54.2
Static drop VDD / VSS (%)          1.19 / 1.16         1.19 / 1.16         1.19 / 1.16
Power at TT, workload (mW)         135.7               135.75              135.75
Cell area (um2)                    6,772.2             6,781.8             6,783.3
Wire (um)                          813,920             813,790             813,378
=================================  ==================  ==================  ==================

The one miss is place23716/A at 337.5 ps at SS (320 ps; TT and FF pass).
The new route put it over the limit; before it, the pin read under 304
ps, and the threshold-voltage ECO made its driver faster twice without
mending it. A second round of the buffer ECO would need a third route of
the whole design (46 minutes) and a new sign-off, and did not fit the
session.

5. Own checks on the finished top
=================================

- make flat-timing on sign-off's netlists and SPEF of top-r20-so1 and
  tile-r4-so1: setup +4.2 ps at SS and hold +6.5 ps at FF in func, hold
  +23.5 ps at SS in func and shift; out of the tiles +8.4 ps of hold at FF.
  All four sessions (func and shift, SS and FF) pass; shift hold at FF
  +6.5 ps.
- make slvt-share: 0.8% SLVT (1,840 of 220,500 cells, top and 16 tiles).
- The top's floorplan check (scripts/check_floorplan_top.tcl on the final
  layout): every item passes, channels 8.208 um, 20 chains, longest 1,150
  flops, 7,106 of 7,106 scan flops and tiles on a chain.
- make scan-flush-top on the final netlists: 20 chains, longest 1,150
  flops, 2,372 shift cycles, all pass.

.. ============================================================================
.. top-r19.rst  Buffers at heavy tile outputs
.. ============================================================================

=====================================
top-r19: Buffers at Heavy Tile Outputs
=====================================

1. Run
======

Top-r19 is top-r17 from its clock tree on, with one change in the route
stage (commit 3206e87): after the first global route, every tile output
whose net, every pin included, reads over 4.0 fF on the route estimate
gets a BUFx4 1.5 um outside the tile's edge, before the two repair rounds.
Repair leaves a net that a tile pin drives as it is, and sign-off of
top-r17 read g_tile[6] res_samples[26] at 5.565 fF against 5 fF
(runs/top-r17.rst, section 6). The threshold is 20% below the limit,
against the 12% by which extraction of top-r14 exceeded the route
estimate on such a net. The placed and clocked checkpoints are top-r17's
(the tile views are the same again after top-r18, so no earlier stage ran).

The first start of the stage stopped at the first insertion::

   Signal 8 received
    2# dpl::Opendp::pointOffMacro(dpl::Node const&)
    3# dpl::Opendp::legalCellPos(odb::dbInst*)
    4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*)

insert_buffer -location legalizes the new cell at once, and the
legalizer's grid is built only by a placement command; the stage now
runs check_placement first, which builds it and moves nothing.

2. Global route
===============

No overflow (894,375 um on the first route). 274 of the 1,348 tile
outputs with a load read over 4.0 fF on the first estimate (183
res_samples, 84 ted_error, 6 scan_out, 1 ted_valid; 79 over 5 fF, the
largest 7.40 fF); the list is reports/tile_output_buffers.rpt of the build.

================================  ===========  ===========  ============
Route estimate                    round 1      round 2      last repair
================================  ===========  ===========  ============
Setup margin of the repair (ps)   25           15           -
Largest legalization move (um)    33.2         26.0         0.0
Setup WNS after the route (ps)    -12.4        +1.4         +8.8
Hold WNS after the route (ps)     +0.6         +4.9         +5.5
Pins over a limit                 -            -            0
================================  ===========  ===========  ============

Top-r17 read -12.9, +9.4 and +7.3 ps of setup and +2.9 ps of hold at the
same points. The stage took 1,148 s on 8 threads.

3. Detailed route and threshold-voltage ECO
===========================================

Detailed routing (14 threads) took 2,410 s with a peak of 25.5 GB and
ended with no violation after seven passes (13,485, 1,867, 988, 57, 11, 9,
0). The threshold-voltage ECO read the extraction at -4.0 ps of setup and
+1.7 ps of hold, with 18 pin reports over a limit. It made 17 drivers
faster for slew, 18 cells faster for setup and 3 slower for hold (36
swaps), and ended at +5.4 ps of setup and +5.9 ps of hold with one pin
over a limit: place23433/A at 368.7 ps. Its closing report also listed
g_tile[14] scan_out at 6.42 fF.

4. Sign-off
===========

signoff run signoff/pyxis_tr.toml -j 8 --record (run top-r19-so1, 52
minutes): **SIGNOFF OPEN**, 28 checks passed, electrical open. Excerpt:
runs/top-r19-signoff.txt.

=================================  ======================  ======================
Figure                             top-r17-so1             top-r19-so1
=================================  ======================  ======================
Setup slack at SS (ps)             +7.6                    +5.4
Hold slack at FF (ps)              +5.4                    +5.9
Pins over 320 ps slew SS/TT/FF     0 / 0 / 0               1 / 1 / 1
Tile outputs over 5 fF             1 (5.565 fF)            1 (6.343 fF)
Port-register skew SS/TT/FF (ps)   14.0 / 11.0 / 10.3      12.5 / 11.5 / 11.4
Clock-pin slew at TT (ps)          52.2                    50.2
Static drop VDD / VSS (%)          1.19 / 1.16             1.19 / 1.16
Power at TT, workload (mW)         135.7                   135.75
Cell area (um2)                    6,772.2                 6,781.8
Wire (um)                          813,920                 813,790
=================================  ======================  ======================

The tile output buffers cleared g_tile[6] res_samples[26], and left two
new misses:

- place23433/A, 368.7 ps at SS: place23434, a BUFx3 that global placement's
  repair put at (128.7, 136.4) um, drives place23433 at (306.3, 135.5) um,
  39.6 fF of wire. The route estimate passed it under the 320 ps limit,
  and the threshold-voltage ECO's SLVT driver was not enough.
- g_tile[14] scan_out, 6.343 fF: the buffer of the route stage joins no
  port region, and the east port region holds the rows at the pin, so
  electrical repair put wire33289 19.6 um west of the pin between the tile
  and its buffer (5.51 fF of wire).

Neither can be mended by a swap. The buffer ECO of run top-r20 puts a
buffer on such nets and routes the whole design again.

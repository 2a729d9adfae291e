.. ============================================================================
.. top-r14.rst  Edge rails, port buffers, leaf split and two route repairs
.. ============================================================================

==========================================================
top-r14: Edge Rails, Port Buffers, Leaf Split, Two Repairs
==========================================================

1. Run
======

The build folder of top-r13 was gone, so the top was built again from
synthesis, on the views of tile-r4 (runs/tile-r4.rst), with the changes of
commits f62f74e and 52e6c3f. Each answers a miss of sign-off run
top-r13-so1:

================================  ============================================
Miss in top-r13-so1               Change
================================  ============================================
VSS drop 3.58% at (222.7, 142.0)  The top's straps keep 0.8 um from the tiles
um, top row of the spine          to the north and south instead of 1.0 um
                                  (settings pdn_tile_halo). Read on 3_pdn.odb:
                                  with 1.0 um the M5 VSS straps ended at
                                  y = 142.004 um, 7 nm short of the VSS rail
                                  of the spine's top row (142.011 to 142.029
                                  um), and began at 71.836 um, above the VSS
                                  rail of its bottom row (71.811 to 71.829
                                  um). Those two rails had no via to M5 along
                                  the spine, and the cells of both rows drew
                                  their ground through 390 um of M1 and M2.
                                  With 0.8 um the straps run from 71.649 to
                                  142.137 um, and each of the top's 1,924 VDD
                                  and 1,913 VSS M2 rails has a stack to M5.
12 ports with no buffer           After the repairs of the placed top, every
                                  signal port whose net still reaches a cell
                                  other than a buffer gets a BUFx4 (2,115
                                  ports: at this stage most west and east
                                  ports are wired straight to their
                                  registers; in top-r13 hold and repair
                                  buffers later stood at most of them).
Clock-pin slew 86.0 ps at TT on   After the tree, every leaf with a pin above
seven phase-cache leaves          42 ps at SS on the placement estimate is cut
                                  in two (flow/pyxis_tr/clock_split.tcl,
                                  shared with the clock ECO); top-r13 read
                                  86.0 ps routed against 61.8 ps estimated.
Setup -37.1 ps, hold -8.0 ps,     Repair on the route estimate runs twice,
65 pins over 320 ps, 11 tile      each round with legalization and a full
outputs over 5 fF                 global route after it, at setup margins of
                                  25 and 15 ps and hold margin 10 ps, with
                                  slew and capacitance margins of 20%, and
                                  with the scan_en case released for the
                                  electrical repair (shift-only nets were not
                                  repaired there before).
================================  ============================================

2. Placement and tree
=====================

======================================  ==================  =================
Figure                                  top-r13             top-r14
======================================  ==================  =================
Global placement (s)                    -                   703
Setup WNS / TNS at SS, placed (ps)      -32.6 / -44.5       -30.8 / -81.3
Hold WNS at FF, placed (ps)             -                   +15.0
Cells placed                            38,890              41,686
Setup WNS after the tree (ps)           -67.1               -7.0
Setup TNS after the tree (ps)           -1,132.0            -20.3
Hold WNS after the tree (ps)            +5.9                +4.7
Port-register offset SS / TT / FF (ps)  21.5 / 17.3 / 15.1  20.7 / 16.7 / 14.5
Clock-pin slew at TT, estimate (ps)     61.8                37.8
======================================  ==================  =================

The leaf split read 66.4 ps at SS on the estimate at
u_control.u_phase_cache.g_entry[3].entry_phase[6] and cut 56 leaves in its
first round, 3 in each of the next two; the worst pin then stayed at 46.8 ps
at SS (u_control.u_phase_cache.freq[380]), above the 42 ps target, so the
last rounds split halves of leaves that were already cut without lowering
it. The tree's hold repair needed few buffers: the port buffers give the
west inputs the delay that 2,964 hold buffers gave in top-r13. The tap
balance ended its eight rounds with the earliest group 23.7 ps before the
latest (one buffer step is 24 ps).

3. Global route
===============

No overflow on any layer (882,905 um)::

   Total   7600096   1392790   18.33%   0 / 0 / 0
   global_route: 0 congested cells, limit 50

================================  ===========  ===========  ==========
Route estimate at SS and FF       first route  round 1      round 2
================================  ===========  ===========  ==========
Setup margin of the repair (ps)   -            25           15
Setup WNS after repair (ps)       -86.1        +24.8        +15.3
Setup WNS after legalization and  -            -12.9        -7.2
the next route (ps)
Hold WNS after that route (ps)    -11.0        -1.0         +0.5
Cells joined to port regions      -            39           6
================================  ===========  ===========  ==========

Each legalization cost 20 to 38 ps of setup: the cells that serve one port
register alone move into its region (up to 212 um). After the second round
one endpoint misses, by 7.2 ps (TNS -7.2 ps), on a path that begins with a
hold buffer::

   g_segment[3].u_segment.error_sum[3]/QN
   hold30479 (HB4xp67, 110.9 ps) ... 12 cells
   u_timing_loop.integral_term[3]/D          slack -7.2 ps
   launch clock 490.5 ps, capture clock 427.0 ps

The stage took 1,002 s (top-r13: 692 s with one round). In top-r13 the
same stage ended at -26.1 ps of setup (TNS -207.8 ps) and -6.1 ps of hold.
Detailed routing started from this route.

4. Detailed route
=================

make top ran the detailed route from this global route (14 threads): eight
passes, 50 minutes in all (stage 3,027 s, peak 25.2 GB), against nine
passes and 1 h 58 min for top-r13::

   pass  0   13,161 violations   (M2: eolKeepOut 2,727, recheck 2,368)
   pass  1    1,774
   pass  2    1,130
   pass  3       71
   pass  4        2
   pass  5        1
   pass  6        1
   pass  7        0
   detailed_route: 0 violations

Wire: 804,571 um (M2 172,675, M3 171,509, M4 257,555, M5 48,678, M6
143,363, M7 10,790), 502,731 vias. The finish, stream and views followed
from make (finish 35 s, stream 19 s, views 27 s and 44 to 47 s a corner).

5. Threshold-voltage ECO
========================

The LVT, RVT and SLVT cells of the kit have the same size, pins and
blockages (their LEF differs only in the implant layers LVTN/LVTP,
SLVTN/SLVTP), so a swap between them keeps every wire. The new stage
11_eco_vt (flow/pyxis_tr/eco_vt.tcl) extracts the routed top, reads the
SPEF at SS, TT and FF, and swaps cells on the extracted timing; the finish
reads its checkpoint (rules.mk, TOP_FINISH_INPUT). A trial on the
tile showed the SPEF annotation unchanged by replace_cell (484 unannotated
drivers before and after three swaps).

=====================================  ==========  ===========
Extracted, worst of SS, TT and FF      before      after
=====================================  ==========  ===========
Setup WNS (ps)                         -4.9        +10.1
Hold WNS (ps)                          -3.4        +3.3
Slew-limit pin reports                 90          56
Drivers made faster for slew           -           42
Cells made faster for setup            -           56
Cells made slower for hold             -           13
Clock-pin slew at TT (ps)              43.8        43.8
=====================================  ==========  ===========

The last hold miss before the ECO was a scan path from
g_segment[1].u_segment.error_sum[0] through an RVT BUFx2 into
u_timing_loop.tag_delay[2]/SI (-1.0 ps at FF); with no gate left to slow,
the launching register was made RVT. Trials of the stage on the tree's
placement estimate were misleading: there a swap drops the estimated
parasitics of the cell's nets, which made hold look worse after every
swap (from -8.2 to -12.8 ps); the stage therefore undoes any hold round
that lowers the worst hold, and runs on extracted parasitics only.

The stream of the ECO'd layout first stopped in the via count of
flow/gds.py: the extraction session rewrites each wire with its stacked
vias in a row (``( x y ) VIA12 VIA23``), and the count from the DEF took
only vias after a point (VIA12: 127,962 in the stream against 94,695
counted). The count now takes every via token; check-gds-bad still fails.

6. Sign-off
===========

A first full run on the stream of the first ECO (run top-r14-so1) passed
slack, clocks, ir, equiv and rtl, but failed lvs and drc: 1,200 M2 wires
and vias of the database were missing from the GDS (gds/wires), and the
deck then read M2 and M3 corner spacing and V1 enclosure markers that
stock blocks do not have. The ECO's session had extracted the layout and
saved it, and extraction rewrites every wire; the stream of that layout
dropped short wire ends ("Joining path ... short-edged begin or end
segments" from the DEF reader). The run was stopped after drc; the ECO now
lists its swaps and makes them on the routed checkpoint (eco_vt_apply.tcl),
whose stream reads no such warning.

signoff run signoff/pyxis_tr.toml -j 8 --record on that layout (run
top-r14-so2, 47 minutes): **SIGNOFF OPEN**, 28 checks passed, electrical
open on its pending row, record wrote 19 figures to runs/signoff.csv.
Excerpt: runs/top-r14-signoff.txt.

=================================  ======================  =================
Figure                             top-r13-so1             top-r14-so2
=================================  ======================  =================
Setup slack at SS (ps)             -37.1 (40 endpoints)    +10.1
Hold slack at FF (ps)              -8.0 (3 endpoints)      +5.4
Clock-pin slew at TT (ps)          86.0 (47 pins over)     43.8
Port-register skew SS/TT/FF (ps)   pass                    24.1 / 19.7 / 16.8
Static drop VDD / VSS (%)          pass / 3.58             1.19 / 1.16
Pins over 320 ps slew SS/TT/FF     65 / 20 / 38            37 / 33 / 52
Tile outputs over 5 fF             11                      1
Ports with no buffer               12                      0
equiv, rtl                         16 tile scan_in pins    pass
Power at TT, workload (mW)         133.6                   135.1
Cell area (um2)                    6,338.6                 6,553.6
Wire (um)                          795,880                 804,570
=================================  ======================  =================

equiv and rtl pass with the tile scan_in pins held at 0 under [[inserted]]
(hold takes INSTANCE/PIN; the tool: row of top-r13 had tried ports).
The VSS drop is now at a tile (g_tile[14], 8.13 mV) and no longer at the
spine's edge rail.

Still open (electrical): the slew misses sit on one net, the 115 shifter
selects of segment 0 driven by one BUFx10 (net20564, 348 ps at SS, 375 ps
at FF; the ECO made the driver faster, which took the count from 90 pin
reports to 56), and one tile output carries 5.53 fF (g_tile[0]
res_samples[30]). Both need a buffer and a reroute, which the ECO of this
run does not do.

7. Own checks on the finished top
=================================

- make top-check-final: every floorplan and scan item passes (channels
  8.208 um, 20 chains, longest 1,150, 7,106 of 7,106 scan flops and tiles
  on a chain); the damaged copy fails as expected.
- make scan-flush-top on the final netlists: 20 chains, longest 1,150
  flops, 2,372 shift cycles, all pass.
- make slvt-share: 0.7% SLVT (1,483 of 218,313 cells, top and 16 tiles),
  limit 28%.
- make flat-timing on sign-off's netlists and SPEF of top-r14-so2 and
  tile-r4: FAIL on setup at SS, -11.9 ps (TNS -47.7 ps, 9 endpoints, from
  g_segment[3].u_segment.phase_copy[9] into g_tile[14]), against +10.1 ps
  with the tile's Liberty; hold passes in func and shift at SS and FF
  (worst +5.4 ps at FF), and every other session passes. The 22 ps between
  the tile's Liberty and its netlist on these paths was 21.5 ps in top-r13
  too; its cause has not been read.

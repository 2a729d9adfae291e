.. ============================================================================
.. top-r17.rst  Hold cells for hold alone, scan cells out of port regions
.. ============================================================================

====================================================
top-r17: Hold Cells for Hold Alone, Honest Tile Views
====================================================

1. Run
======

Top-r17 is the top built from its floorplan on the tile views with on-chip
variation (runs/top-r16.rst, section 2), with these changes against
top-r14:

==================================  ==========================================
Change                              Reason
==================================  ==========================================
Fanout limit 32 in every            One BUFx10 on 114 shifter selects read
electrical repair (commit 4be89d9)  348 ps extracted (runs/top-r15.rst)
Route margins 30% slew and 25%      Extraction read 40% more slew and 12% more
capacitance                         capacitance than the route estimate
Last electrical repair on the       Legalization after the second round left
final route, limits only            pins over the limits (commit bf76e1d)
Hold cells dont-use outside hold    Repair took HB1xp67 and HB2xp67 as wire
repair (commit c016727)             repeaters 1,165 times (top-r16)
Scan-input cells leave the port     One joined the east region and moved 238
regions before each legalization    um (section 3)
==================================  ==========================================

The floorplan, power grid and scan stages ran again because the session
script changed; global placement took 570 s on 8 threads.

2. Placement and tree
=====================

The following table compares the placed and clocked top with top-r14 and
top-r16.

======================================  ==============  ===============  ==============
Figure                                  top-r14         top-r16          top-r17
======================================  ==============  ===============  ==============
Setup WNS / TNS at SS, placed (ps)      -30.8 / -81.3   -72.9 / -5,197.9 -78.3 / -4,856.2
Setup WNS / TNS after the tree (ps)     -7.0 / -20.3    -7.5 / -58.8     -1.2 / -1.2
Hold WNS after the tree (ps)            +4.7            +1.7             +1.8
Port-register offset SS / TT / FF (ps)  20.7/16.7/14.5  -                18.8/15.2/13.3
Clock-pin slew at TT, estimate (ps)     37.8            -                37.4
Leaves split                            62              -                88
======================================  ==============  ===============  ==============

The placed miss is the compute reset's fanout to the port registers
(u_compute_reset.second_stage to block_samples[968], through nine buffers),
which the tree's repair mends. Tile-to-spine hold after the tree is +23.1
ps at FF, spine-to-tile +46.7 ps.

3. Global route
===============

No overflow on any layer (894,375 um on the first route). The first global
route stage ran the two repair rounds to +1.1 ps and then lost 57.9 ps in
the last legalization::

   global_route: after repair at 15 ps margin, setup 1.1 ps, hold 3.3 ps
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   max displacement          238.3 u
   wire33333/A        320.00  415.46  -95.46 (VIOLATED)
   global_route: after the last electrical repair, setup -56.8 ps, hold 5.9 ps

The worst path ran from scan_in[18] (a north pin) through wire33333 to the
scan pin of the east port register east_xq[151]. Such a chain matches the
rule by which a cell that serves one port register joins its region, so
wire33333 was moved into the east port region, 238 um from its pin, and
the pin's net carried 48.3 fF. Every legalization of top-r14 to top-r17 had
moved some cell more than 196 um. The route stage now takes the cells on a
scan input's way out of the port regions before each legalization (18
cells, flow/pyxis_tr/global_route.tcl). The detailed route that had begun
from the first stage was stopped, and the stage was run again.

The following table gives the route estimate of the second global route
stage at SS and FF.

================================  ===========  ===========  ============
Route estimate                    round 1      round 2      last repair
================================  ===========  ===========  ============
Setup margin of the repair (ps)   25           15           -
Largest legalization move (um)    33.2         26.0         0.0
Setup WNS after the route (ps)    -12.9        +9.4         +7.3
Hold WNS after the route (ps)     +4.3         +3.1         +2.9
Pins over a limit                 -            -            0
================================  ===========  ===========  ============

The stage took 994 s. Detailed routing started from this route.

4. Detailed route
=================

Detailed routing (14 threads) took 2,118 s with a peak of 25.1 GB and ended
with no violation after seven passes (13,336, 1,695, 1,123, 17, 2, 2, 0).

5. Threshold-voltage ECO
========================

The ECO read the extracted route at +7.5 ps of setup and +1.3 ps of hold,
and seven pin reports over a limit, among them place23889/A at 329.8 ps
(320 ps at SS). It made seven drivers faster and three cells slower, the
driver place23890 among the faster (BUFx3 RVT to LVT, with the 5 ps hold
guard of commit bd59626), and then read no pin over a limit:

=====================================  ==========  ===========
Figure                                 before      after
=====================================  ==========  ===========
Setup WNS at SS (ps)                   +7.5        +7.6
Hold WNS at FF (ps)                    +1.3        +5.4
Pins over a slew or load limit         7           0
=====================================  ==========  ===========

6. Sign-off
===========

signoff run signoff/pyxis_tr.toml -j 8 --record on that layout (run
top-r17-so1): **SIGNOFF OPEN**, 28 checks passed, electrical open, record
wrote 19 figures to runs/signoff.csv. Excerpt: runs/top-r17-signoff.txt.
A first run on the layout before the slew guard of commit bd59626 was
stopped once it showed place23889/A at 329.8 ps.

=================================  ======================  =================
Figure                             top-r14-so2             top-r17-so1
=================================  ======================  =================
Setup slack at SS (ps)             +10.1                   +7.6
Hold slack at FF (ps)              +5.4                    +5.4
Pins over 320 ps slew SS/TT/FF     37 / 33 / 52            0 / 0 / 0
Tile outputs over 5 fF             1 (5.53 fF)             1 (5.565 fF SS,
                                                           5.683 fF FF)
Power at TT, workload (mW)         135.1                   135.7
Cell area (um2)                    6,553.6                 6,772.2
Wire (um)                          804,570                 813,920
drc run time (s)                   1,686                   1,498
=================================  ======================  =================

The one miss is g_tile[6].u_tile/res_samples[26]. OpenSTA alone, on
sign-off's netlist and SS SPEF with the tile's SS view, reads the same
figure and fails it too:

================================  =======  =======  ========  ==========
Net of the tile output            wire     pins     total     sign-off
================================  =======  =======  ========  ==========
g_tile[6] res_samples[26]         4.076    1.489    5.565     5.565, fail
g_tile[15] scan_out               4.646    0.829    5.475     pass
g_tile[2] res_samples[55]         4.199    1.038    5.237     pass
g_tile[0] res_samples[22]         1.926    2.416    4.342     pass
================================  =======  =======  ========  ==========

The pins' figure holds the tile pin's own capacitance from the view (1.04
fF on res_samples[26], 1.91 fF on res_samples[22]) and the load's. Why the
two other nets over 5 fF pass in both OpenSTA and sign-off was not read.
The ECO's closing check (report_check_types in its OpenROAD session, on its
own extraction) listed no capacitance violator, though the net read
5.565 fF there too; that was not read either. The flow's repairs leave a
net that a tile output drives as it is: top-r14's estimate of 4.96 fF on
such a net stayed under a 25% margin.

7. Buffer ECO trial, and the view's output limit
================================================

A buffer ECO on the routed checkpoint (a BUFx4 at each of the 14 tile
outputs over 4.5 fF, legalized with every other cell locked, at most 21.5
um of move, 28 nets routed again) was tried outside the flow. Detailed
routing read 318 violations after its first pass (223 M2 and 44 M1
spacing, 31 shorts), 267 after the second and 265 from the third to the
24th pass, and the run was stopped; the routed checkpoint with the
threshold-voltage swaps was kept, and the trial was not added to the flow.
The cause of the violations was not read (the run was stopped before the
router wrote its report).

A first answer put the pin's own capacitance into the tile views, as each
output's max_capacitance less the pin's capacitance (3.09 to 4.71 fF in
the SS view). Run top-r18 was built from global placement on those views
and stopped at its global route: the limit counted the pin twice, since
the check already holds it (res_samples[22] of four tiles read 4.2 to 4.6
fF against 3.09 fF, and repair cannot mend a net that a tile pin drives),
and setup read -19.4 ps after the last electrical repair. The views went
back to 5 fF on every output (runs/top-r18.rst). The route stage now puts
a buffer beside every tile output whose net, every pin included, reads
over 4.0 fF on the first route estimate (flow/pyxis_tr/global_route.tcl,
run top-r19).

8. Own checks on the finished top
=================================

Each was run on the layout and the sign-off exports of top-r17 (sign-off
run top-r17-so1) and tile-r4 (sign-off run tile-r4-so1):

- make flat-timing: PASS in all four sessions. Setup at SS +4.2 ps in func
  (into the tiles +20.4 ps, out of them +40.4 ps), hold +26.9 ps at SS and
  +5.4 ps at FF in func and shift. Sign-off, which times the tiles by
  their views, read +7.6 ps: the gap between the views and the tile
  netlists, 22 ps in top-r13 and top-r14, is now 3.4 ps on the safe side
  of the netlists at the top's worst path, and the path into g_tile[14]
  that missed by 11.9 ps in top-r14 now has 20.4 ps.
- make slvt-share: 0.8% SLVT (1,855 of 220,451 cells, top and 16 tiles),
  limit 28%.
- make tile-final-check: tile utilization 57.6% placed and 58.9% final,
  fill apart, against 58 +- 2%.
- The top's floorplan check (scripts/check_floorplan_top.tcl on the final
  layout): every item passes, channels 8.208 um, 20 chains, longest 1,150
  flops, 7,106 of 7,106 scan flops and tiles on a chain, 0 chains mixing
  clocks.
- make scan-flush-top on the top's final netlist and the tile's: 20 chains,
  longest 1,150 flops, 2,372 shift cycles, all pass.

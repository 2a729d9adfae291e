.. ============================================================================
.. top-p2.rst  First placement of the top with the five-tap tile
.. ============================================================================

=========================================================
top-p2: First Placement of the Top with the Five-Tap Tile
=========================================================

1. Run
======

The top was synthesized, floorplanned, given its power grid and scan chains,
placed, repaired and legalized by ``make top`` at commit 0902fd3, reading the
abstract and the SS, TT and FF Liberty of the placed tile of run tile-p10.
Clocks are ideal. Scan flops, clock gates, 5% OCV and the 28 ps setup
uncertainty are in. Six threads were used.

2. Floorplan
============

The die is 394.4 x 196.6 um. It follows from the tile abstract (41.04 x 66.42
um), the 8.208 um channels and a 55.08 um spine, and is smaller than the
plan's 480 x 240 um because the tile is smaller than planned
(runs/tile-taps.rst). Run top-p1 had left the east port registers spread from
x = 184 to 381 um. Inclusive regions at each end of the spine, selected by
instance name, now hold the west port registers at x = 7 to 20 um and the east
port registers at x = 374 to 392 um.

3. Result
=========

The figures of the two placements are given in the following table. Run top-p1
used the four-tap tile and had no port regions.

==============================  =========  =========
Figure                          top-p1     top-p2
==============================  =========  =========
Setup WNS at SS (ps)            -0.8       -23.5
Setup TNS at SS (ps)            -0.8       -205.6
Hold WNS at FF (ps)             +3.8       +7.7
Cells of the top's own logic    35,968     37,618
Scan flops                      -          7,021
SLVT share (%)                  0.0        0.0
==============================  =========  =========

Both are within the target of -47 ps (5% of the period). The worst paths of
top-p2 at SS are these:

* 13 endpoints ``live_freq[*]`` of the frequency integrator, from
  ``ki_shift[0]`` through the variable shift of the error and the saturating
  subtraction, about 20 gate levels (907.7 ps of arrival against 884.2 ps
  required, -23.5 ps).
* The projection multiply into ``u_control.u_recall_sequencer.product[21]``
  (-2.6 ps).
* Window inputs of tile 8 (``g_tile[8].u_tile/win_samples[32]``, -2.0 ps).
  The placer put the segment and history registers of XQ, YI and YQ beside
  the west port, so the long trip falls in the window stage instead of the
  segment stage.

The west inputs and east outputs have about 270 ps of slack.

4. Follow-up
============

The integrator path is fixed in the RTL by registering the shifted error in
the stage of the central error sum. The segment registers get a region each
under their stream's tiles if routing or the window stage needs it. Neither
was done in this run.

5. Not run
==========

Clock tree, routing and timing with extracted parasitics were not run. The
crossing entries of the sign-off configuration, the M6 to M7 via pitch against
DRC and IR drop were not checked.

.. ============================================================================
.. top-r22.rst  make signoff from an empty build folder
.. ============================================================================

=========================================================
top-r22: ``make signoff`` from an Empty Build Folder
=========================================================

1. Run
======

Run top-r22 is one ``make signoff`` in a fresh clone of commit 125a0a9,
with an empty build folder and an empty HOME, on the present machine (15
cores, 48 GB), started at 03:50 and left alone until it ended. The clone
was not moved and no stage was started by hand. Its build inputs are
those of release 1.0 (commit b8b9a0e) except the flat timing check
(runs/flat-timing.rst); the commits between change records and documents
only.

2. Repeatability
================

Every stage took the thread count that the settings pin. The layouts
that the run wrote were compared with those of the release run top-r21,
which was built in another clone over several commits (runs/top-r21.rst,
section 1):

- Tile: final DEF equal (md5 3c9119e6), as in runs/tile-repeat.rst.
- Top: synthesis netlist equal (md5 19560883); the checkpoints
  2_floorplan to 8_cts byte for byte equal; 9_groute differs in its bytes
  but writes an equal DEF and equal route guides (DEF md5 8d69d88f, guides
  md5 79a73635).
- The route stage's figures, the detailed route's passes and the buffer
  ECO's list (13 nets and 3 hold misses, 16 cells) are those of top-r21.

- Top, final layout: final DEF equal (md5 e97c05c4) and GDS equal (md5
  3d1039a9) to top-r21's. The threshold-voltage ECO read -6.0 ps of setup
  and -16.2 ps of hold and made 59 swaps; the buffer ECO's route along the
  kept guides ended with no violation; the second round listed nothing;
  both as in top-r21.

The release layout is therefore rebuilt from committed files alone, with
no stamp carried over and no fast-forward of the clone, which the run
top-r21 could not show.

3. Stage times
==============

The steps of ``make signoff`` and the longest stages, from the run's
build/full/results.txt and the stage logs:

=============================  ========  =================================
Step or stage                  Seconds   Note
=============================  ========  =================================
tile (synthesis to views)      532       detailed route 272 s
tile-signoff                   271
top (synthesis to views)       9,410
  5_global                     630       global placement, 8 threads
  8_cts                        322
  9_groute                     1,578     top-r21: 1,808 s
  10_routed                    3,160     14 threads; top-r21: 3,160 s
  12_eco_buffer                2,481     eco_route.tcl, 14 threads;
                                         top-r21: 2,439 s
top-signoff                    1,294
scan-flush                     197
four-state                     70
final-checks                   1,241     flat timing and its five bad cases
floorplan                      60
=============================  ========  =================================

4. Route-stage hold
===================

The route stage ends at -11.3 ps of hold at FF in both runs, on the
phase-cache scan path entry_stamp[2] QN to entry_stamp[23] SI (runs/top-r21.rst,
section 2), after +2.4 ps at the end of its second repair round. The log
of 9_groute shows what comes between: the last electrical repair adds one
buffer for a fanout miss, 13 scan-input cells leave the port regions,
the legalizer moves cells by at most 17.3 um, and ``route_legalize``
routes the whole design again (flow/pyxis_tr/global_route.tcl), since the
incremental router stopped on congested cells in run top-r10. A new
global route of every net gives every clock and data net a new estimate,
and no hold repair follows it. The first buffer-ECO round mends the path
with an HB1xp67 ahead of the scan input. A hold repair after the last
route, or a last route of the touched nets alone, was not tried.

5. Sign-off and own checks
==========================

``make signoff`` ended with 8 passed, 0 failed (runs/signoff-clean.txt):

- Tile sign-off (run tile-r5-so3): SIGNOFF PASS, 28 checks passed, the
  record check 18 of 18 against runs/signoff.csv; setup +22.2 ps, hold
  +14.7 ps.
- Top sign-off (run top-r22-so1): SIGNOFF PASS, 30 checks passed, the
  record check 21 of 21 against top-r21's recorded figures; setup +2.5 ps
  at SS (west_xi[104] to its port register), hold +6.3 ps at FF, cell area
  6,913.4 um2, 136.42 mW at TT on the workload. The figures equal
  top-r21-so1's, so runs/signoff.csv was not written again.
- Scan flush (20 chains of the top, longest 1,150 flops, and the tile's
  chain of 560) and four-state reset pass, and their damaged inputs fail.
- Flat timing passes in func and shift at SS and FF: setup +2.5 ps at SS,
  equal to the top's sign-off; hold +6.3 ps at FF; into the tiles +16.1 ps
  and out of them +44.6 ps of setup at SS, hold out of them +10.3 ps at
  FF. Each session's budget reference pins equal sign-off's. The five bad
  cases fail as expected (runs/flat-timing.rst).
- SLVT share 0.8% (1,740 of 220,967 cells); the tile's utilization 57.6%
  placed and 58.9% final; the top's floorplan, channel (8.208 um) and scan
  rules pass, and the floorplan and flow checks fail their bad inputs.

6. Not checked
==============

- The route stage's hold at its end (section 4) and the layer values that
  runs/route-estimate.rst proposes were not changed, since either changes
  the layout and needs a route of the whole top to judge.
- Cells on a scan input's way to a port register still join the port
  regions at placement and leave them at the route stage (13 cells).
- The margins stay small: setup +2.5 ps at SS, a tile input at 44.8 of 45
  ps and a tile output at 4.81 of 5 fF.
- The run was made on one machine. Its equality with top-r21 shows that
  the build repeats on this machine across clones and days; a build on
  another machine was not made.

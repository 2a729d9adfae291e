.. ============================================================================
.. top-r13.rst  Port regions with their own gates and buffers
.. ============================================================================

======================================================
top-r13: Port Regions with Their Own Gates and Buffers
======================================================

1. Run
======

Commit c12bba3: the cells that serve one port register alone join its
region (join_port_groups), at the floorplan (2,054 cells) and before every
legalization (31 at placement, 1,028 hold buffers after the tree, 2 after
the repair on the route estimate). Run top-r13b is the same at a placement
density of 0.50 instead of 0.35.

2. Placement and tree
=====================

======================================  ==================  =================
Figure                                  top-r13             top-r13b
======================================  ==================  =================
Setup WNS at SS, placed (ps)            -32.6               -8.0
Setup TNS at SS, placed (ps)            -44.5               -20.3
Setup WNS after the tree (ps)           -67.1               -71.1
Setup TNS after the tree (ps)           -1,132.0            -501.9
Hold WNS after the tree (ps)            +5.9                +2.2
Port-register offset SS / TT / FF (ps)  21.5 / 17.3 / 15.1  13.7 / 10.9 / 9.9
Clock-pin slew at TT (ps)               61.8                not read
======================================  ==================  =================

The tree's setup repair reached +0.06 ps; the 2,964 hold buffers after it,
1,028 of which then moved into the west port region, cost the -67 ps. The
clock-pin slew of 61.8 ps at TT (limit 60 ps) is at
u_control.u_phase_cache.freq[139] and is a new miss of this run.

3. Global route
===============

Both runs routed with no overflow on any layer::

   Total   7611342   1383475   18.18%   0 / 0 / 0
   global_route: 0 congested cells, limit 50

The stage's first count read 958 congested cells: the router writes no
report when nothing is congested, and the stage counted top-r12's old
report. The stage now deletes it before routing (commit b9ce9e1).

The route estimate then read -138.7 ps of setup and -0.25 ps of hold.
Repair on it reached +0.06 ps of setup and +5.2 ps of hold against its
margin; after legalization and a second full global route (no overflow) the
estimate read::

   setup_wns_ps     -26.1
   setup_tns_ps     -207.8
   hold_wns_ps      -6.1

The stage took 692 s. Its first run stopped in the metrics, on
sta::find_corner, which this OpenROAD does not have; the metrics now take
the worst slack over the loaded corners.

4. Detailed route
=================

A probe on top-r13b's global route, before its repair, on 8 threads: the
first pass took 30 minutes (peak 20.9 GB) and ended with 12,357
violations, against 21,733 for top-r10's congested route, still mostly on
M2 (eolKeepOut 2,526, recheck 2,514, shorts 791)::

   Completing 100% with 7684 violations.
   [INFO DRT-0199]   Number of violations = 12357.

The probe was stopped after the first pass. The detailed route of top-r13's
repaired global route (make build/pyxis_tr/10_routed.odb, 14 threads) took
22:55 for its first pass (peak 22.2 GB) and ended it with 13,285
violations, again mostly on M2::

   Viol/Layer     M2     M3     M4
   Recheck      2680   1586    551
   eolKeepOut   2595    296    556
   Short        1032    203    485
   [INFO DRT-0199]   Number of violations = 13285.

That run was stopped with its session in the second pass. It was run again
from the saved global route (commit 4830306, same 14 threads) and converged
in nine passes, 1 h 58 min in all (stage 7,239 s, peak 25.3 GB)::

   pass  0   13,285 violations   20:59
   pass  1    1,313              30:07
   pass  2      694              16:38
   pass  3       16               9:08
   pass  4        8              10:52
   pass  5        5               6:55
   pass  6        4               6:24
   pass  7        4               6:09
   pass  8        0              11:06
   detailed_route: 0 violations

Wire: 795,878 um (M2 171,497, M3 168,908, M4 259,575, M5 46,393, M6
138,384, M7 11,120), 483,779 vias. The first four passes used 14 threads;
from pass 4 on the few regions left kept about one thread busy.

5. ECO
======

Extraction of the routed top (SS, TT and FF in one session) read setup
-37.1 ps and hold -8.0 ps, and a clock-pin slew of 86.0 ps at TT at
u_control.u_phase_cache.freq[122], against 61.8 ps on the tree's estimate.
The pins over 55 ps (58) hang on seven phase-cache entry leaves of 16 to 18
registers over about 40 by 25 um each.

- Resizing those leaves' drivers up to BUFx24 took the worst only to
  82.8 ps: the slew is in the wire. The clock ECO (eco_clock.tcl) cuts each
  such leaf in two instead; on the tree's estimate this gave 49.9 ps.
- The first timing ECO stopped in repair_timing with RSZ-0074 ("found route
  to 1 pins, expected 29"): the resizer estimates changed nets from global
  routes, which a fresh session lacks. The timing ECO now routes the whole
  layout globally first.
- The first clock ECO's detailed route met 738,336 violations at 30% of its
  first pass and was stopped: the global router, in a session of its own,
  writes guides for every net, and the detailed router routes every net that
  has guides, over its old wires. On the routed tile, 5 nets with their
  wires destroyed and every other net's guides cleared gave 40 wires to
  route, against 76,729 with all guides kept; the ECO now clears the guides
  of every net that keeps its wires (commit 62ca8b0).
- Its second attempt was killed by the kernel's out-of-memory handler at
  24 GB, beside sign-off's routing check. On the tile the same reroute left
  59 M1 and M2 spacing violations that four passes did not clear, so
  whether the top's ECO route converges is not known.

The ECO stages therefore stand out of the chain: the finish reads
10_routed.odb (rules.mk, TOP_FINISH_INPUT).

6. Finish, stream and views
===========================

Fill with the fillers of all three Vts (LVT alone stopped with DPL-0050):
986,324 filler instances, 44,057 logic cells, 6,338.5 um2 of cell area;
finish 47 s, stream 26 s (149 MB), views 65 s (abstract, netlist, SDC) and
94, 98 and 116 s for the SS, TT and FF Liberty and SPEF, each corner in a
session of its own.

The timing figures that the view sessions write (final_timing_*.txt) are not
used: they read the functional SDC on top of views.sdc without resetting it,
and disagree with sign-off (setup +82.6 ps, hold -44.8 ps at SS there).

7. Sign-off
===========

signoff run signoff/pyxis_tr.toml -j 8 on this layout (run top-r13-so1, 47
minutes): SIGNOFF FAIL with seven checks passing and sixteen failing only
because their pending rows had nothing left to fail. Failures that stand:

================  ==========================================================
Check             Figure
================  ==========================================================
slack             setup -37.1 ps at SS (40 of 15,951 endpoints, from
                  g_segment[3] into g_tile[14] win_samples); hold -8.0 ps at
                  FF (3 endpoints, phase-cache scan paths)
clocks            clock-pin slew 86.0 ps at TT (limit 60), 47 of 7,096 pins
electrical        65 pins over 320 ps slew at SS (worst 411 ps); 11 tile
                  outputs over 5 fF (7.5 fF); 12 ports without a buffer
ir                VSS drop 3.58% (limit 1.5%) at (222.7, 142.0) um; VDD
                  passes
structure         hrdata[31] constant and 14 AHB inputs unread: listed
                  under [[allow]] with their reasons since
equiv, rtl        16 tile scan_in pins, driven by the stitched chains and
                  tied low in the RTL; [[inserted]] takes top ports only
rtl               1 of 7,094 registers undecided
                  (u_recall_sequencer.product[21])
================  ==========================================================

Passing on the routed top: lock, size, design, bench, coverage, mutants,
goals, gatesim, crossings, placement, macros, grid, routing (no open or
short), antenna, power (133.6 mW), drc (176 of 880 windows drawn; 56,734
markers in 16 rules that stock blocks break too, not judged), lvs (traced
to the cells' pins), corners, parasitics, sdc, constrained, exceptions,
levels. Figures: die 84,342 um2, cell area 6,338.6 um2, wire 795,880 um.

Run top-r13-so2 repeated the whole run with --record, after the pending
list lost its sixteen empty rows and the structure items their [[allow]]
entries: 23 checks passed, antenna read N/A (the kit has no antenna rules),
equiv, rtl, ir, slack, clocks and electrical stayed open with the figures
above, and record failed only on its own pending row, which the run read
before it wrote the 19 figures to runs/signoff.csv; the row is removed.
Excerpt: runs/top-r13-signoff.txt.

8. Own checks on the finished top
=================================

- make top-check-final: every floorplan and scan item passes (channels
  8.208 um, 20 chains, longest 1,150, 7,106 of 7,106 scan flops and tiles on
  a chain), and the damaged copy fails as expected.
- make scan-flush-top on the final netlists: 20 chains, longest 1,150
  flops, 2,372 shift cycles, all pass.
- make slvt-share: 0.4% SLVT (800 of 215,867 logic cells, top and 16 tiles),
  limit 28%.
- make flat-timing on sign-off's netlists and SPEF of this run and of the
  tile's run tile-r3 (each mode and corner in its own session): FAIL.

  ==========  ===============================  ============================
  Session     Setup                            Hold
  ==========  ===============================  ============================
  func SS     -58.6 ps, TNS -1,096.9 ps, 88    +12.2 ps
  func FF     +271.6 ps                        -8.0 ps, 3 endpoints
  shift SS    +5,477.9 ps                      +12.2 ps
  shift FF    +5,707.0 ps                      -8.0 ps, 3 endpoints
  ==========  ===============================  ============================

  The worst setup path runs from g_segment[3].u_segment.extended[274] into
  g_tile[14]'s product registers, 21.5 ps worse than sign-off reads at the
  tile's pin with its Liberty view. Paths out of the tiles keep +23.4 ps of
  setup at SS and +12.4 ps of hold at FF; into the tiles hold keeps +15.6 ps
  at FF.


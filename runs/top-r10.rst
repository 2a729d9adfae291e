.. ============================================================================
.. top-r10.rst  Kept segment copies, 72.36 um spine
.. ============================================================================

=========================================
top-r10: Kept Segment Copies, 72.36 um Spine
=========================================

1. Run
======

The top was rebuilt from synthesis with the four segment copies of the
phase, valid and preamble registers kept (run top-r9, section 3), the
carry-save error sums, the 72.36 um spine and the lower layer adjustments.
The netlist holds 7,090 flops and 33,601 cells.

2. Placement and clock tree
===========================

Setup at SS met at placement for the first time, with +0.05 ps after repair
against -72.2 ps in run top-r9b. After the tree, setup repair left -5.4 ps
(TNS -15.4 ps) and hold +8.8 ps. The port limits are met at every corner::

   port_register_offset_ps 10.1  (limit 30.0)                          SS
   port_register_offset_ps  8.0  (limit 30.0)                          TT
   port_register_offset_ps  7.6  (limit 30.0)                          FF
   clock_pin_slew_ps     38.8  (limit 60.0 at TT)

3. Global route
===============

The global route left 45 congested cells, all at the two east corners of the
spine, where the east pins over the tile rows come down to the port
registers, in cells over the tile edge with 0 to 3 tracks. The west end is
clear. The stage now lets up to 50 such cells through (settings, global
route), and detailed routing is the test of that limit::

   Layer    Resource     Demand   Usage (%)   Max H / Max V / Total Overflow
   M3        1895664     319309     16.84%        0 /  2 / 24
   M5        1361162      82464      6.06%        0 /  1 / 14
   M6        1212152     181082     14.94%        3 /  0 / 20
   M7        1806588      56558      3.13%        0 /  3 / 16
   global_route: 45 congested cells, limit 50

Repair on the route estimate then failed. The estimate read -235.3 ps of
setup and -23.0 ps of hold, against -5.4 and +8.8 ps on the placement
estimate of the same database, and the first parasitic update of
repair_design inside the incremental route stopped on the congested cells::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   [WARNING EST-0165] Exception during parasitic update: GRT-0232.

The stage was rewritten to repair on the route estimate outside the
incremental mode and to route the whole design again after legalization.
That version has not run yet. The paths behind the -235.3 ps were not read,
because the stage stopped before its timing report.

4. Detailed route
=================

To learn whether the router clears the corner cells, a detailed route was
started by hand on the congested checkpoint, with the tree's timing and
without the repair on the route estimate, on 14 threads. Its first pass
took 37 minutes and 24 GB and ended with 21,733 violations, mostly on M2 to
M4 (eolKeepOut 4,332 and shorts 2,416 on M2), and the second pass still
stood at about 17,000 after 15 minutes when the run was stopped. That is
far from converging, so the probe says nothing yet about the corner cells,
and no routed database was kept::

   Completing 100% with 15452 violations.
   [INFO DRT-0199]   Number of violations = 21733.

5. Figures
==========

The figures of run top-r10 are given in the following table, with run
top-r9b for reference.

======================================  ==========  ==========
Figure                                  top-r9b     top-r10
======================================  ==========  ==========
Flops in the netlist                    7,046       7,090
Setup WNS at SS, placed (ps)            -72.2       +0.05
Setup WNS at SS, after the tree (ps)    -10.5       -5.4
Setup TNS at SS, after the tree (ps)    -353.9      -15.4
Hold WNS at FF, after the tree (ps)     7.3         8.8
Largest port-register offset (ps)       19.1        10.1
Largest clock-pin slew at TT (ps)       49.1        38.8
Cells after the tree                    41,985      40,599
Global-route congested cells            36          45
Global-route total overflow             46          about 82
======================================  ==========  ==========

6. Open
=======

The repair on the route estimate, its -235.3 ps, the corner cells and the
router's first-pass violations are
open. Keeping cells out of the spine's corners at the port ends (a
placement blockage along the spine's edges inside the port regions) is the
next change to judge at global route.

.. ============================================================================
.. top-r18.rst  Tile output limits less the pin's capacitance, stopped
.. ============================================================================

==========================================================
top-r18: Tile Output Limits Less the Pin's Own Capacitance
==========================================================

1. Run
======

Top-r18 rebuilds the top from global placement on tile views whose outputs
are limited to 5 fF less each pin's own capacitance (commit f7fe745). The
floorplan, power grid and scan checkpoints of top-r17 stand, since their
inputs did not change. Sign-off of top-r17 (run top-r17-so1) read
g_tile[6] res_samples[26] at 5.565 fF, with the pin's 1.04 fF counted,
where OpenSTA's check and every repair of the flow read 4.5 fF
(runs/top-r17.rst, section 6). In the SS view the output limits now run
from 3.09 to 4.71 fF.

2. Placement and tree
=====================

The following table compares the placed and clocked top with top-r17.

======================================  =================  =================
Figure                                  top-r17            top-r18
======================================  =================  =================
Setup WNS / TNS at SS, placed (ps)      -78.3 / -4,856.2   -56.9 / -2,363.3
Cells, placed                           42,968             43,031
Cell area, placed (um2)                 5,999.7            6,008.3
Setup WNS after the tree (ps)           -1.2               -17.1
Hold WNS after the tree (ps)            +1.8               +8.6
Port-register offset SS / TT / FF (ps)  18.8 / 15.2 / 13.3 21.0 / 16.3 / 13.9
Clock-pin slew at TT, estimate (ps)     37.4               37.0
Leaves split                            88                 82
======================================  =================  =================

Global placement took 775 s on 8 threads, the tree stage 412 s. The 63
more cells are buffers on tile outputs. Tile-to-spine hold after the tree
is +29.2 ps at FF, spine-to-tile +47.8 ps.

3. Global route
===============

No overflow. The two repair rounds took setup to -2.2 and -1.0 ps (largest
moves 33.4 and 24.9 um), and the last electrical repair took it to
-19.4 ps (TNS -91.4 ps, hold +4.6 ps)::

   [INFO RSZ-0035] Found 1 fanout violations.
   [INFO RSZ-0036] Found 16 capacitance violations.
   [INFO RSZ-0038] Inserted 1 buffers in 17 nets.
   clone33695/A                          320.00  334.34  -14.34 (VIOLATED)
   g_tile[0].u_tile/res_samples[22]        3.09    4.60   -1.51 (VIOLATED)
   g_tile[1].u_tile/res_samples[22]        3.09    4.22   -1.12 (VIOLATED)
   g_tile[14].u_tile/res_samples[22]       3.09    4.21   -1.11 (VIOLATED)
   g_tile[10].u_tile/res_samples[22]       3.09    4.19   -1.10 (VIOLATED)
   global_route: after the last electrical repair, setup -19.4 ps, hold 4.6 ps

The run was stopped a few minutes into detailed routing.

4. Diagnosis
============

OpenSTA's capacitance check already counts the driving pin's own
capacitance: on sign-off's SPEF of top-r17 it reads g_tile[6]
res_samples[26] at 5.565 fF, as sign-off does (runs/top-r17.rst, section
6). Taking the pin's capacitance off the view's limit counted it twice:
res_samples[22], whose pin alone holds 1.91 fF, was left 3.09 fF for its
own pin, its wire and its load, and repair cannot buffer a net that a tile
pin drives. Sign-off reads its limits from the same views, so it would
have failed those four outputs. The views went back to 5 fF on every
output, and the buffers at heavy tile outputs went into the route stage
(run top-r19).

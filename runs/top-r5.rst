.. ============================================================================
.. top-r5.rst  Wider port regions
.. ============================================================================

==============================
top-r5: Wider Port Regions
==============================

1. Run
======

The top was placed again with port regions of 45 um in place of 20 um, then
given its clock tree and global route with the settings of runs top-r3 and
top-r4. Everything else is unchanged.

2. Placement
============

Legal placement first failed on 22 cells (DPL-0036). The legalizer keeps
every cell that is not a port register out of the port regions, and global
placement had left a few of them inside, up to 22 um from an edge, beyond
the default search of 500 sites. Legal placement and the legalizations of
the clock tree and route stages now search 60 um across and 30 um up and
down. The placed slack at SS is -100.2 ps, again on the segment error sums
with the tile's clock taken as balanced.

3. Clock tree
=============

The balance ends within 24 ps, and repair with SLVT ends at -44.8 ps on
5 endpoints, all on the error sum of segment 3. The wider east region spreads
the east port registers, and the tree below the eastern tap now misses both
port limits::

   port_register_offset_ps 37.1  (limit 30.0)                          SS
   clock_pin_slew_ps     57.8  (limit 60.0 at TT)  at east_xq[188]$_SDFF_PN0_/CLK

4. Global route
===============

The router passed pin access and then ran more than 20 extra iterations
against overflow, about one minute each against three in run top-r4, in
three rounds of 10. It was stopped after 25 minutes, so that no overflow
figure or congestion report exists for this run.

5. Figures
==========

The figures of the last three runs are given in the following table.

=====================================  =========  =========  =========
Figure                                 top-r3     top-r4     top-r5
=====================================  =========  =========  =========
Port region width (um)                 20         20         45
Setup WNS at SS, placed (ps)           -129.5     -          -100.2
Setup WNS at SS, after the tree (ps)   -43.1      -          -44.8
Violating endpoints after the tree     5          -          5
Largest port-register offset (ps)      16.7       -          37.1
Largest clock-pin slew at TT (ps)      33.8       -          57.8
Global-route congested cells           -          3,186      not ended
Cells after the tree                   -          -          41,633
Cell area after the tree (um2)         -          -          6,240.5
SLVT share after the tree (%)          -          -          0.8
=====================================  =========  =========  =========

6. Open
=======

The top is not routed, so no detailed route, DEF, GDS, hand-off views or
extracted timing exist, and the full sign-off run was not made. The wider
regions trade the port-register offset for less crowding, and whether the
overflow at the port edges goes away with them is not known. Three causes
remain to be settled together in the next run: the crowding at the port
edges, the segment error sum of segment 3 at SS, and the port-register
offset of the eastern tap.

.. ============================================================================
.. top-r6.rst  West and east pins over the tile rows
.. ============================================================================

=========================================
top-r6: West and East Pins over Tile Rows
=========================================

1. Run
======

The top was rebuilt from the floorplan with the west and east pins spread
over both tile rows and the spine, and with port regions of 20 um again.
Synthesis, the tile views and every other setting are those of run top-r5.
Placement, the clock tree and a first global route ran in one pass, and a
second global route with lower layer adjustments ran on the same clock tree
database.

2. Diagnosis
============

The congestion report of run top-r4 was binned by 10 um. Overflow summed
over the cells of each bin is given in the following table, for the west
columns with any overflow (y is the bin's lower edge).

========  ========  ========  ========  ========
y (um)    x 0       x 10      x 20      x 30
========  ========  ========  ========  ========
130       0         182       236       0
120       0         822       794       0
110       0         731       752       0
100       0         602       705       0
90        0         522       678       0
80        0         584       634       0
70        0         757       787       0
60        0         428       509       0
========  ========  ========  ========  ========

The overflow fills the spine height (y 71 to 125 um) from x = 10 to 30 um
and is nearly all horizontal (11,188 of the 11,745 units in the report). The cell positions of the
databases explain it. Of the 1,025 west port registers, run top-r4 placed
989 between x = 10 and 20 um, at the inner side of its 20 um region, and
run top-r5 placed 997 between x = 30 and 46 um, again at the inner side of
its 45 um region. Every pin wire therefore ran 10 to 40 um east on M4 or M6
inside the spine height, where the pins already took about half of those
tracks at the edge, and the logic next to the registers stood at a cell
density of 0.66 to 0.78. The wider region of run top-r5 made the pin wires
longer, not shorter, which fits its much longer global route.

The wider east region also caused the port-register offset of run top-r5.
Its registers were spread from x = 340 to 393 um, across the eastern tap,
and the tree below that tap could not bring them within 30 ps of the mean.

3. Fix
======

West and east pins now cover the whole height of the two tile rows and the
spine, 188 um in place of 53 um, in the same stream order from north to
south. Over the spine they alternate M4 and M6 as before. Over the tile
rows, whose blockage reaches M5, they are on M6 alone, and their wires turn
down to the spine on M7, which was 1.7% used in run top-r4. The pins of
each side now lie 0.18 um apart on average, and the counts are given in the
following table.

==========  ===========  ============  ===========  ===========
Side        South row    Spine (M4)    Spine (M6)   North row
==========  ===========  ============  ===========  ===========
West        368          145           144          368
East        369          146           145          369
==========  ===========  ============  ===========  ===========

The port regions return to 20 um, since the pin wires no longer have to be
spread along the spine. The floorplan check now also fails any west or east
pin below M6 that lies over a tile row. The damaged floorplan of the check's
bad case, whose moved XQ pin sits on M4 over the north tiles, is reported
by it::

   FAIL pins/west: 147 problems on the west edge {west_valid (M4 over a tile)} {west_xq[0] (M4 over a tile)} ...

4. Placement and clock tree
===========================

With the pins spread, the placer spread the port registers over their whole
region (325 west registers between x = 0 and 10 um, against 35 before), and
the densest west bin of logic fell to 0.47. Legal placement needed 13 s.
The placed slack at SS is -152.6 ps, on the segment 3 error sum from tile 15
as before::

   g_tile[15].u_tile/ted_error[1] (pyxis_tile)                    202.4
   _57314_/Y (AO32x2_ASAP7_75t_L)                                 988.9
   g_segment[3].u_segment.error_sum[20]$_SDFF_PN0_/D             1029.8
   -152.6   slack (VIOLATED)

The tree balance ended within 23.4 ps, and setup repair with SLVT stopped
at -66.5 ps on 6 endpoints, all on the error sum of segment 3. Both port
limits are met again at every corner::

   port_register_offset_ps 17.2  (limit 30.0)                          SS
   port_register_offset_ps 14.5  (limit 30.0)                          TT
   port_register_offset_ps 13.3  (limit 30.0)                          FF
   clock_pin_slew_ps     36.2  (limit 60.0 at TT)  at east_xq[109]$_SDFF_PN0_/CLK

5. Global route
===============

Pin access took about four minutes and the router about eight, with the ten
extra iterations of run top-r4. The first attempt, with the layer
adjustments of run top-r4, ended with local overflow spread thinly over the
layers::

   Layer    Resource     Demand   Usage (%)   Max H / Max V / Total Overflow
   M2         926840     285293     30.78%        3 /  0 / 241
   M4        1083381     399557     36.88%        5 /  0 / 93
   M6        1065054     292872     27.50%        5 /  0 / 111
   M7        1656608      59805      3.61%        0 /  5 / 62
   Total     7141656    1456017     20.39%       13 / 11 / 662
   global_route: 384 congested cells

Total overflow fell from 11,748 to 662, and the congested cells from 3,186
to 384. Of these, 178 lie between x = 0 and 25 um and 206 between 350 and
394 um, so what is left still sits at the port ends. The overflow by 10 um
bin is given in the following table, for the columns with more than one
unit of overflow.

========  ======  ======  ======  ======  ======
y (um)    x 0     x 10    x 370   x 380   x 390
========  ======  ======  ======  ======  ======
130       1       0       0       4       0
120       17      24      27      81      47
110       0       46      34      0       0
100       0       47      14      0       0
90        0       48      8       0       0
80        0       47      6       0       0
70        3       57      6       20      13
60        6       0       0       66      34
========  ======  ======  ======  ======  ======

The west overflow is now a single column of bins at the port registers, at
most 5 over capacity in any cell, and the east has a small patch at the
corners of the spine, where the wires from the pins over the tile rows
enter it.

Because the usage is 20% and the excess is local, the second attempt
lowered the adjustments on M3 to M5 from 0.15 to 0.10 and on M6 and M7 from
0.10 to 0.05, on the same clock tree database. M2 stays at 0.30, since its
tracks also serve cell pin access.

The second attempt ended with less overflow, but not with none::

   Layer    Resource     Demand   Usage (%)   Max H / Max V / Total Overflow
   M2         926840     285339     30.79%        3 /  0 / 204
   M4        1092734     412554     37.75%        2 /  0 / 68
   M6        1065744     279520     26.23%        4 /  0 / 91
   M7        1656951      54067      3.26%        0 /  5 / 59
   Total     7264791    1450221     19.96%        9 / 12 / 558
   global_route: 313 congested cells

The derated resources on M4 to M7 grew by less than 1%, because the tile
blockages and the straps, not the adjustment, set most of the reduction
there. The pattern is unchanged: 164 cells lie at the west port column
(x = 10 to 20 um over the spine height, 42 to 56 a bin) and 149 at the east
end, mostly around the spine corners at y = 60 to 70 and 120 to 130 um.
The stage stopped at its overflow check, as it must, and left
9_groute_congested.odb.

6. Figures
==========

The figures of runs top-r4 to top-r6 are given in the following table.

=====================================  =========  =========  =========
Figure                                 top-r4     top-r5     top-r6
=====================================  =========  =========  =========
West and east pin span (um)            53         53         188
Port region width (um)                 20         45         20
Setup WNS at SS, placed (ps)           -129.5     -100.2     -152.6
Setup WNS at SS, after the tree (ps)   -43.1      -44.8      -66.5
Violating endpoints after the tree     5          5          6
Largest port-register offset (ps)      16.7       37.1       17.2
Largest clock-pin slew at TT (ps)      33.8       57.8       36.2
Global-route congested cells           3,186      not ended  313
Global-route total overflow            11,748     not ended  558
Cells after the tree                   -          41,633     41,837
Cell area after the tree (um2)         -          6,240.5    6,187.9
SLVT share after the tree (%)          -          0.8        1.5
=====================================  =========  =========  =========

Run top-r4 routed the tree of run top-r3, so its placed and tree figures are
those of run top-r3.

7. Open
=======

The top still has overflow at global route, so detailed routing, the finish
stage, GDS, the hand-off views and extracted timing were not run, and the
full sign-off run was not made. Detailed routing would not have been
started in any case, because the setup slack after the tree (-66.5 ps) is
worse than that of run top-r5. Its endpoints are the error sum of segment 3
again, whose margin moves with each placement.

What remains of the overflow is the column of west port registers and the
corners of the spine at the east end, where the 1,025 pin wires now enter
the spine from above and below. The next run should lower the cell density
in the port regions (a soft blockage over part of each region, or padding
on the port registers), so that the wires entering the spine find tracks
between the registers, and judge the result at global route again.

The floorplan check passes every item but the scan chain length. The
longest chain holds 1,211 flops against the limit of 1,200, because the
chain cuts fall at element boundaries and a chain that takes two tiles
overshoots its share. Run top-r5 had the same miss at 1,249 flops. The
scan script, not the pins, must change to close it, and that needs a run
from the scan stage. The check's bad case is still rejected.

.. ============================================================================
.. tile-r5.rst  Repeatable tile netlist and repair on the route
.. ============================================================================

====================================================
tile-r5: Repeatable Netlist and Repair on the Route
====================================================

1. Cause
========

Synthesis now names the buffers that ``insbuf`` adds after the nets that
they drive (commit 951ca78, runs/tile-repeat.rst), and two runs of each
level gave one netlist (tile md5 9993ac7a, top 19560883). The tile's result
is therefore no longer a draw of placement, but this netlist's placement is
a poor one. Without any other change (build tile-r5a) global route read
-20.8 ps of setup at SS, after +20 ps of margin at the tree, and sign-off
failed on slack::

   fail setup/func/SS: -0.007652 ns (at least 0), g_product[0].lane.g_digit[1].
        g_tap[3].g_row.two$_SDFF_PP0_/QN to g_result[1].lane.adder.a[8]$_SDFF_PN0_/D

The path runs through place454, a BUFx8 with 20 loads that takes 147.5 ps
on the route estimate, and its launch clock arrives 40 ps after the
capture clock. The tile had no repair after the tree, whose placement
estimate saw neither.

2. Fix
======

The tile's global route stage (flow/global_route.tcl) now repairs on the
route estimate: setup at 10 ps of margin with the port buffers held, hold
at 15 ps, then electrical repair, and legalizes and routes again. Sign-off
read 3 to 14 ps more setup than the route estimate in the four builds of
runs/tile-repeat.rst, so 10 ps is enough.

The first electrical margin, 20% (build tile-r5b), left net447, a BUFx10
on 54 loads, at 342 to 350 ps at sign-off against 320 ps in every mode and
corner. The route estimate reads less slew than extraction on long, wide
nets (runs/route-estimate.rst), and the top already repairs at 30%. At 30%
(build tile-r5) repair found 3 nets and buffered them.

3. Result
=========

Each build is ``make tile tile-views tile-placed-views`` followed by
``signoff run signoff/pyxis_tile.toml -j 8``; tile-r5 ran with
``--record`` (sign-off run tile-r5-so1, excerpt runs/tile-r5-signoff.txt).
The figures of the three builds are given in the following table.

=======================================  =========  =========  =========
Figure                                   tile-r5a   tile-r5b   tile-r5
=======================================  =========  =========  =========
Repair on the route estimate             none       20%        30%
Setup WNS at SS, global route (ps)       -20.8      +2.3       +7.6
Hold WNS at FF, global route (ps)        +12.6      +13.7      +13.6
Setup slack at SS, signed off (ps)       -7.7       +9.5       +22.2
Hold slack at FF, signed off (ps)        +13.3      +14.9      +14.7
Pins over 320 ps of slew                 0          20         0
Cell area (um2)                          1,452.5    1,453.8    1,455.1
Wire length (um)                         48,045     48,733     48,732
Power at TT, workload (mW)               5.985      6.004      6.004
Verdict                                  FAIL       FAIL       PASS
=======================================  =========  =========  =========

Tile-r5 gives SIGNOFF PASS with 27 checks passed, and its 16 figures
replace tile-r4's in runs/signoff.csv. The builds ran in scratch clones of
the working tree; tile-r5 differs from commit a819e9e only in the wording
of one comment in flow/global_route.tcl. The clean ``make signoff`` of that
commit builds the tile again, and its record check compares the result with
these figures.

4. Not checked
==============

The margins were not swept, and no build was made at a setup margin other
than 10 ps. Two tile-r5 builds were not compared with each other: the
repeat of the whole tile flow rests on the two equal netlists above and the
equal checkpoints of runs/tile-repeat.rst.

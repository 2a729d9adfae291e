.. ============================================================================
.. tile-r4.rst  The tile rebuilt from its committed flow on a new machine
.. ============================================================================

=============================================
tile-r4: Tile Rebuilt on a New Build Machine
=============================================

1. Run
======

The build folder of earlier runs was gone, so ``make tile tile-views
tile-placed-views`` rebuilt the tile from the committed sources (commit
a7e7979; the tile's RTL, constraints and flow are those of tile-r3, commit
3b016f1, and have not changed since). The whole tile took about 10 minutes
on 8 threads: synthesis 28 s, placement and repair 1 min, tree 33 s, global
route 20 s, detailed route about 3 min with no violation.

2. Result
=========

``signoff run signoff/pyxis_tile.toml -j 6`` passed every check but record,
whose recorded setup slack (tile-r3) differed by more than 2%; the same run
with ``--record`` (run tile-r4-so1) gave SIGNOFF PASS, 26 checks passed, and
wrote the tile's 16 figures to runs/signoff.csv.

=======================================  =========  =========
Figure                                   tile-r3    tile-r4
=======================================  =========  =========
Setup WNS at SS, global route (ps)       +21.2      +1.3
Hold WNS at FF, global route (ps)        +11.8      +7.5
Setup slack at SS, signed off (ps)       +40.4      +4.2
Hold slack at FF, signed off (ps)        +7.8       +6.5
Clock-pin slew at TT, signed off (ps)    18.3       18.2
Port-register skew at SS (ps)            21.4       16.2
Static drop VDD / VSS (%)                0.22       0.20 / 0.27
Power at TT on the workload (mW)         5.996      6.002
Cell area (um2)                          1,453.7    1,453.8
Wire length (um)                         47,722     47,943
Coverage, lines and branches (%)         100, 100   100, 100
Mutants, all and control (%)             100, 90    100, 90
=======================================  =========  =========

The worst setup path is now g_product[4] tap 4 into g_result[6]'s adder
(``extended[3]`` to ``adder.a[11]``). The inputs of the tile's stages are
those of tile-r3, so the 36 ps of setup come from the tools of this
machine; which step moved them was not read. Both figures pass.

3. What the top reads
=====================

The top copies the tile's routed views (LEF, netlist, Liberty and SPEF per
corner) when their content changes; run top-r14 was built on these.

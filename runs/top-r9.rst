.. ============================================================================
.. top-r9.rst  Taller spine and merged segment registers
.. ============================================================================

==============================================
top-r9: Taller Spine and Merged Segment Copies
==============================================

1. Run
======

Run top-r8 withdrew the port columns and kept the carry-save error sums.
This run went back to the 20 um port regions inside the spine, with the
lower layer adjustments of run top-r7b2 (0.15 on M2, 0.05 on M3 to M7) and
two spine heights side by side: 66.42 um (variant a) and 72.36 um
(variant b). Variant a was stopped during setup repair at placement, to free
its cores for run top-r10, once variant b had shown the cause of its slow
repair (section 3).

2. Global route
===============

Variant b routed globally with 46 units of overflow in 36 cells, against 102
in run top-r7b2 (60.48 um) and 741 in run top-r7a (55.08 um)::

   Layer    Resource     Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        1359087     421206     30.99%        1 /  0 / 1
   M3        1895664     288403     15.21%        1 /  1 / 13
   M5        1361162      92810      6.82%        0 /  1 / 10
   M6        1212152     197484     16.29%        2 /  0 / 10
   M7        1806588      62480      3.46%        0 /  3 / 10
   Total     9055560    1456420     16.08%        5 /  5 / 46
   global_route: 36 congested cells

The column over the west port registers is gone. What is left lies at the
four corners where the spine meets the outer tiles, in cells over the tile
edge whose capacity is 0 to 3 tracks. A second global route on the same
clock tree database with 40 congestion iterations in place of 10 was run
to see whether the router clears them alone (variant b2).

3. Merged segment registers
===========================

In both variants the worst placed paths ran from one register of segment 0
to the window inputs of tiles in every stream::

   g_segment[0].u_segment.phase_copy[8]$_SDFF_PP0_  ->  g_tile[6].u_tile    -72.2
   g_segment[0].u_segment.phase_copy[9]$_SDFF_PN1_  ->  g_tile[10].u_tile   -71.7
   g_segment[0].u_segment.phase_copy[9]$_SDFF_PN1_  ->  g_tile[1].u_tile    -70.4

Each stream segment holds its own copy of the phase, the valid bit and the
preamble bit, so that the phase reaches only its own four tiles. The copies
have equal inputs, and flat synthesis merged them: the netlist held the
phase copy and the valid bit of segment 0 alone (10 and 1 flops, against 40
and 4), and one register drove the window shifters of the whole die. The
same merge stood in every earlier run of the top. From run top-r10 on,
synthesis marks the four copies to be kept before any optimization, and the
netlist holds 40, 4 and 4 flops.

4. Figures
==========

The figures of variant b are given in the following table, with run top-r7b2
(60.48 um) for reference.

======================================  ==========  ==========
Figure                                  top-r7b2    top-r9b
======================================  ==========  ==========
Spine height (um)                       60.48       72.36
Die height (um)                         201.96      213.84
Setup WNS at SS, placed (ps)            -118.3      -72.2
Setup WNS at SS, after the tree (ps)    -50.6       -10.5
Setup TNS at SS, after the tree (ps)    -84.3       -353.9
Hold WNS at FF, after the tree (ps)     8.1         7.3
Largest port-register offset (ps)       13.0        19.1
Largest clock-pin slew at TT (ps)       34.3        49.1
Global-route total overflow             102         46
Global-route congested cells            91          36
======================================  ==========  ==========

Run top-r7b2 had the adders of two sums and the merged segment registers;
run top-r9b has the carry-save sums and still the merged registers.

.. ============================================================================
.. tile-r1.rst  First routed tile and its first full sign-off
.. ============================================================================

==================================================
tile-r1: First Routed Tile and Full Sign-off
==================================================

1. Run
======

The tile was taken from the placed database of tile-p10 (commit 43c80c5, with
the new clock tree, route and finish stages uncommitted) through clock tree
synthesis, global route, detailed route, fill and GDS. The routed views were
written from the final database, and ``signoff run signoff/pyxis_tile.toml``
was run once with every check.

The tree has five gated branches under one root, with BUFx4 to BUFx12 LVT
buffers and the clock wires estimated on M5. The post-tree repair ran at SS and
FF together with a setup margin of 20 ps and a hold margin of 10 ps. It needed
one Vt swap for setup and 38 hold buffers::

   [INFO CTS-0036]  inserted 7 delay buffers
   Total number of Buffers Inserted: 84.
   worst slack max 15.94
   worst slack min -12.39
   [INFO RSZ-0032] Inserted 38 hold buffers.
   worst slack max 44.52
   worst slack min 9.15

2. Global and detailed route
============================

The first global route used 0.25 on every layer and found no clock net
(GRT-0019 reported 0), because the constraints were read only after the
route. The tree was therefore routed as signal nets. The stage now reads the
constraints first, and the router finds 98 clock nets. Its congestion report
showed M2 and M3 carrying most of the wire, with M4 and M5 nearly empty::

   M2               70985         27734           39.07%             0 /  0 /  0
   M3               92985         47449           51.03%             0 /  0 /  0
   M4               71416          3268            4.58%             0 /  0 /  0
   M5               68583          3925            5.72%             0 /  0 /  0

M2 also holds the rails and the access to every cell pin, so its adjustment was
raised to 0.50, with 0.35 on M3 and 0.20 on M4 and M5. The second route moved
about 8,000 units of demand from M2 and M3 to M4 and M5, again without
overflow. Detailed routing took 7 minutes and ended with no violation::

   [INFO DRT-0199]   Number of violations = 0.
   detailed_route: 0 violations

3. Sign-off
===========

Of 34 checks, 23 passed, 7 were not applicable, 3 failed and one (record)
could not run. These four are listed in the following table with their cause.

=============  ==========================================  ====================================
Check          Figure                                      Cause
=============  ==========================================  ====================================
electrical     8 ports meet logic with no buffer           repair left ``win_phase``, ``scan_out``
                                                           and a few window bits wired to logic
design         bench reaches inside the design             a ``bind`` in the top testbench
gatesim        4 of 24 items, two trace runs on each       ``east_xi`` changes while
               netlist, fail from seed 3                   ``east_valid`` is 0, in cycle 1
record         no row for pyxis_tile                       the run was not recorded
=============  ==========================================  ====================================

Only the electrical failure lies in the layout. The gate simulation fails on
the synthesized netlist exactly as on the routed one, so it is not a result of
the flow. Timing passed in both modes at every corner. The worst hold path is an
input into a product register, at FF::

   slack hold/func/FF pass 0.004924 ns (at least 0), win_samples[61] to
   g_product[3].lane.g_digit[0].g_tap[4].g_row.extended[5]$_SDFF_PN0_/D

This leaves less than the 4 to 6 ps that flat timing at the top can lose.

4. Fix
======

The tree stage now puts a buffer on each port whose net reaches logic other
than a buffer or inverter, ahead of the tree. The buffers are held during setup
repair and released for hold repair. The hold margin of the tree stage was
raised from 10 to 15 ps. Both changes are tested in run tile-r2.

5. Result
=========

The figures of the run are given in the following table. Global route figures
come from the flow, the rest from sign-off with extracted parasitics.

=======================================  ===============
Figure                                   tile-r1
=======================================  ===============
Setup WNS at SS, global route (ps)       +21.2
Hold WNS at FF, global route (ps)        +7.9
Global route overflow                    0
Router violations                        0
Setup WNS at SS, sign-off (ps)           +39.0
Setup TNS at SS, sign-off (ps)           0.0
Hold WNS at FF, sign-off (ps)            +4.9
Clock latency at SS (ps)                 172
Clock skew (ps)                          40
Port register skew at SS (ps)            21
Clock pin slew at TT (ps)                18.2
DRC markers beyond stock rules           0
Placed cells                             10,665
Cell area (um2)                          1,447.2
Utilization (%)                          58.6
Power at TT (mW)                         4.74
=======================================  ===============

The three SPEF views are one extraction, because the kit has a single set of
RC rules. The placed views were not compared with the routed ones at the top,
and flat timing of the tile inside the top was not run.

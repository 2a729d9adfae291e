.. ============================================================================
.. top-r3.rst  Clock trunk, tap balance and post-tree repair
.. ============================================================================

=====================================================
top-r3: Clock Trunk, Tap Balance and Post-Tree Repair
=====================================================

1. Run
======

The top was placed again without the segment regions of run top-r2, with the
Kogge-Stone carry map and the abstract, netlist and Liberty of the routed
tile. The clock tree script then built the trunk, ran the tree builder below
the taps, balanced the taps, clock gates and tiles, and repaired setup at SS
and hold at FF with both corners loaded. The tree was built four times on
the same placement, and the causes and fixes of each attempt follow.

2. Placement
============

The placed slack at SS is -129.5 ps, on the segment error sums fed by the
tile error outputs. With ideal clocks the timer takes the tile's internal
clock as balanced, and these paths do not fit::

   g_tile[15].u_tile/ted_error[1] (pyxis_tile)                    201.7
   place14879/Y (BUFx10_ASAP7_75t_L)                              277.3
   ...                                                            (18 gates)
   _57314_/Y (AO32x2_ASAP7_75t_L)                                 975.5
   g_segment[3].u_segment.error_sum[20]$_SDFF_PN0_/D             1008.2
   -129.5   slack (VIOLATED)

The tile promises its results 313 ps after its internal clock at SS, which
leaves 600 ps for the two adder levels of the segment error sum and the trip
from the outer tiles. The phase copy and recall multiply paths of run top-r1
left the list.

3. Clock tree
=============

The trunk is a binary tree of BUFx16f cells along the middle of the spine,
from the clock pin at the north centre to one tap in each tile column. The
taps carry 2,159, 567, 309, 67, 516, 208, 69 and 1,216 sinks from west to
east, because the placer keeps most segment registers near the west port.

**Tree builder and tiles.** With the tiles on the tap nets, the tree builder
put them on a macro branch and gave them their clock as late as the
registers, and inserted no delay for their insertion (CTS-0036, 0 delay
buffers). The timer adds the tile's own clock path to its clock-to-output
arc once clocks are propagated (201.7 ps became 379.4 ps, which is the
177.7 ps of max_clock_tree_path), so the tiles need their pin about 155 ps
ahead of the registers. Each tap now has a second buffer that drives the two
tile clock pins of its column, outside the tree builder.

**Balance.** After the tree, the script measures at SS the mean arrival of
the registers of each tap, of the registers behind each of the 72 clock
gates, and the arrival of each tile pin plus its insertion delay (154.9 ps,
the mean of the tile's min and max clock tree path). Early groups get BUFx8
cells at their roots: a tap ahead of its register branch alone, a gate or a
tile ahead of its clock pin. The first version added buffers at the tap net
itself and also delayed the tiles behind it, so the spread grew to 320 ps
in 12 rounds. The second overshot, because a BUFx8 takes 24 ps at SS, not
the assumed 15 ps. The last version ends within 21 ps::

   cts: balance round 0, 96 groups, latest 402.4 ps, earliest 116.3 ps before it, 46 buffers
   cts: balance round 7, 96 groups, latest 445.4 ps, earliest 20.7 ps before it, 14 buffers

**Repair.** In LVT and RVT, setup repair after the tree stopped at -181.8 ps
with 113 endpoints, all on the error sums and the tile window inputs. With
SLVT allowed from the tree on, it ends at -43.1 ps with 5 endpoints. The
functional constraints hold ``scan_en`` by case analysis, so electrical
repair had left its 7,133 loads on one net. The script now releases it for
the electrical repair, which placed 338 buffers. Hold repair at FF added
2,873 buffers, nearly all on scan inputs between balance groups.

4. Figures
==========

Port-register arrivals and boundary slack are given in the following table,
each corner in its own session with the routed tile's Liberty of that
corner.

===================================  =========  =========  =========
Figure                               SS         TT         FF
===================================  =========  =========  =========
Mean port-register arrival (ps)      437.2      328.4      267.8
Largest offset from the mean (ps)    16.7       13.8       12.4
Largest clock-pin slew (ps)          41.1       33.8       31.3
Tile to spine, setup slack (ps)      -40.1      +226.3     +286.6
Tile to spine, hold slack (ps)       +53.3      +35.2      +21.7
Spine to tile, setup slack (ps)      +2.0       +222.3     +283.6
Spine to tile, hold slack (ps)       +101.3     +73.2      +47.3
===================================  =========  =========  =========

The offset limit is 30 ps and the clock-pin slew limit at TT is 60 ps. The
figures before and after SLVT was allowed are given in the next table.

==============================  ==============  ==============
Figure                          LVT, RVT        LVT, RVT, SLVT
==============================  ==============  ==============
Setup WNS at SS (ps)            -181.8          -43.1
Violating endpoints at SS       113             5
Hold buffers                    2,871           2,873
==============================  ==============  ==============

5. Open
=======

The error sum of segment 3 still misses by about 40 ps at SS. The clock
latency of about 440 ps at SS is large, because the deepest register tree
and the tiles set it, and the balance buffers delay every other group to it.
The slacks above rest on the placement estimate of the wires.

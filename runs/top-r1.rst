.. ============================================================================
.. top-r1.rst  Top placement with the registered loop gains
.. ============================================================================

=====================================================
top-r1: Top Placement with the Registered Loop Gains
=====================================================

1. Run
======

The top was built again from synthesis after the timing loop began to
register its gain-shifted error terms, with the content-keyed stages and the
placed tile views of run top-p2. Clocks are ideal. The floorplan, power grid,
scan chains and settings are those of run top-p2.

2. Result
=========

The integrator path of run top-p2 left the list, but the placed slack at SS
fell to -39.9 ps. The worst endpoints are the phase copies of segment 0, fed
by the phase accumulator through a chain of 16 majority gates::

   u_timing_loop.phase[1]$_SDFF_PN0_/QN (SDFHx4_ASAP7_75t_L)      49.3
   _54669_/Y (OA31x2_ASAP7_75t_L)                                  86.7
   _54673_/Y (MAJx2_ASAP7_75t_L)                                  154.8
   ...                                                             (14 MAJx2)
   _54691_/Y (MAJx3_ASAP7_75t_L)                                  689.5
   place8936/Y (BUFx3_ASAP7_75t_L)                                755.6
   _54713_/Y (XNOR2x2_ASAP7_75t_L)                                858.4
   g_segment[0].u_segment.phase_copy[6]$_SDFF_PN0_/D              924.2
   -39.9   slack (VIOLATED)

The projection multiply into ``u_control.u_recall_sequencer.product[21]``
follows at -29.1 ps, also through a majority chain. Both paths were near zero
in run top-p2, and the loop change did not touch them, so the placement of
the segment copies moved them. The carry chains leave no room for the trip
from the centre to the outer segments.

3. Fix
======

Synthesis now maps every carry chain to a Kogge-Stone adder before the
generic mapping. Timed on the netlist alone (no wires), the phase copy path
went from 810 to 743 ps and the product path from 848 to 753 ps, for 200 more
cells (33,343 to 33,543) and 0.5% more area.

The placer had also put the segment registers of XQ, YI and YQ beside the
west port again. That puts 2,160 of the 5,127 compute sinks on the western
clock tap and 42 on the sixth, and moves the long trip into the window stage.
Run top-r2 held each segment's registers in a region under its own two tile
columns, and was withdrawn.

4. Figures
==========

The placed figures are given in the following table.

==============================  =========  =========
Figure                          top-p2     top-r1
==============================  =========  =========
Setup WNS at SS (ps)            -23.5      -39.9
Setup TNS at SS (ps)            -205.6     -109.8
Hold WNS at FF (ps)             +7.7       +8.1
Cells of the top's own logic    37,618     37,381
Cell area (um2)                 5,669.6    5,569.4
SLVT share (%)                  0.0        0.0
==============================  =========  =========

5. Not run
==========

A clock tree was started on this placement to try the trunk script and
stopped in the tree builder on its dummy loads (CTS-0118), which are now left
out. Routing and extracted timing were not run.

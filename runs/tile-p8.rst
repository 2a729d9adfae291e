.. ============================================================================
.. tile-p8.rst  Scan enable budget in the flow constraints
.. ============================================================================

===============================================
tile-p8: Scan Enable Budget in the Flow
===============================================

1. Cause
========

The flow constraints leave ``scan_en`` free, so that SI paths get hold repair.
With a budget of 330 ps, and later 0 ps, against the 941 ps clock, repair
buffered its 570 SE loads as one chain of BUFx8 cells. The placed tile met
timing with the placement estimate, but a global route of the same database
(run outside the flow, overflow 0) showed the chain as the worst path::

   scan_en (in)                          7.4
   load_slew21/Y (BUFx8_ASAP7_75t_R)    69.6
   ...                                   (nine buffers in series)
   load_slew6/Y (BUFx8_ASAP7_75t_R)    861.0
   g_result[2].lane.adder.a[17]$_SDFF_PN0_/SE
   -3.9   slack (VIOLATED)

The enable is held constant in both sign-off modes, so this path exists only in
the flow.

2. Fix
======

``scan_en`` changes only between shift and capture, both at the 10 ns shift
clock. Its paths are now held to half of that period by a maximum delay in the
flow constraints alone. The sign-off constraints are unchanged.

3. Result
=========

The figures before and after are given in the following table. The tile RTL
was edited between the two runs (9,443 and 9,431 placed cells), so part of the
gain at placement can come from the netlist. The scan enable path itself left
the list of worst paths.

=======================================  =========  =========
Figure                                   tile-p7    tile-p8
=======================================  =========  =========
Setup WNS at SS, placement (ps)          +23.5      +37.1
Setup WNS at SS, global route (ps)       -3.9       +9.6
Setup TNS at SS, global route (ps)       -59.3      0.0
Hold WNS at FF (ps)                      +4.8       +5.0
Global route overflow                    0          0
=======================================  =========  =========

The global route figures come from a check outside the flow. The scan enable
itself is not timed anywhere at its real 10 ns requirement except by this
maximum delay, and a shift simulation must still show that it settles.

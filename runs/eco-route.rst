.. ============================================================================
.. eco-route.rst  Route of a buffer ECO on the routed top
.. ============================================================================

===========================================
eco-route: Route of a Buffer ECO on the Top
===========================================

1. Runs
=======

A buffer ECO on the routed top must route its new nets without moving the
others, so that a pin that the last route left under a limit stays there.
Two ways were tried outside the flow on one layout, the routed top of run
top-r14 after its threshold-voltage ECO (setup +10.1 ps, hold +3.3 ps
extracted). The buffers were those of flow/pyxis_tr/eco_buffer_apply.tcl
on the first 30 nets of eco_buffer.tcl's list at a slew limit of 281.6 ps
(25 tile outputs and 5 other nets). Legalization moved 22 cells, at most
12.1 um, with every other cell locked.

- eco-route-a: the 60 nets of the new cells, and the 874 nets that have a
  guide on M1 to M3 within one GCell (0.57 um) of a new cell, lose their
  wires and keep or get guides. The 47,931 other nets keep their wires and
  lose their guides, so the router may not move them. This is the method of
  the top-r17 trial (runs/top-r17.rst, section 7), which had routed only the
  new cells' nets, with the neighbours added.
- eco-route-b: every wire is taken out. The new nets get guides from a new
  global route, every other net keeps the guides of the route stage that its
  wire followed, and the whole design is routed along them.

2. Incremental route
====================

Eco-route-a met 5,516 violations after its first pass (24.5 minutes on 6
threads, 21.5 GB at peak) and was stopped in its second. The first pass's
violations by type and layer were these::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    297      0    143      0     49      0     44      0
   EOL                  0     30      0     57      0    102      0      9      0     61      0      1
   Metal Spacing       42    278      0    135      0     77      0     12      0     60      0      1
   Recheck              2    254      0    169      0     87      0     30      0     12      0      0
   Short                0    471     34    341      4    898     16     44      7    499      1      0
   eolKeepOut           0    276      0    316      0    405      0     39      0    210      0      3

The top-r17 trial had met 318 violations after its first pass, 223 of them
M2 spacing, 44 M1 spacing and 31 shorts, and 265 from its third pass to its
24th. Adding the neighbours of the new cells cleared nothing: the misses
spread over every layer up to M7, and most are shorts and end-of-line
keep-outs on M4 and M6, the layers of the long nets. The new nets are long
(tile outputs to the segment logic, and wires that the slew limit
caught), and their new guides cross GCells whose tracks hold wires that
the router may not move. The cause is therefore the frozen wires along the
new nets' guides, not the pin access of the new cells. The router's marker
report was not written, since the run was stopped, so the places of the
violations were not read one by one.

3. Route along the kept guides
==============================

Eco-route-b converged in seven passes (13,097, 1,755, 1,052, 33, 10, 9 and
0 violations), in 71 minutes on 8 threads beside other jobs, 22.5 GB at
peak. The first pass of a whole new route of top-r20 had read 13,088, and
that route took 46 minutes on 14 threads.

The same list, read again on the extraction of the new route (setup +10.5
ps, hold +3.5 ps), shows how far the untouched nets moved. Of the pins over
281.6 ps before or after whose nets have no new buffer, 131 are listed both
times (35 pins with escaped names were not looked up and are left out). Their slew moved by +0.3 ps at the median and by -12.1 to +7.4 ps
at the ends (-3.9% to +2.5%). Only 4 read exactly as before, since the
router rips up its own work near each violation of each pass. The worst
untouched pin went from 319.3 to 322.9 ps. The new global route of top-r20
had moved place23716/A from under 304 ps to 337.5 ps.

4. Flow
=======

The buffer ECO routes along the kept guides (eco_buffer_apply.tcl,
eco_route.tcl, commit a819e9e). Its first round lists pins over 5% under
the slew limit, which covers the 3.9% that the route moved a pin here, and
tile outputs over 4.5 fF. The second round lists only pins over 1% under
the limit and tile outputs over 4.95 fF, so that it routes again only for
a miss that the first round's route left. A route that
does not converge in eco_route_end_iteration passes (30) is saved under
another name, and the design is then routed from a new global route, as
before. A second round of the ECO runs on the first one's result.

5. Not checked
==============

The places of eco-route-a's violations were not read, and the method was
not tried with a wider ring of neighbours. Eco-route-b ran on 8 threads,
the flow's ECO route on 14, so its result is not the flow's. Both runs were
made on a layout of an earlier run, whose netlist and tile views differ
from the present ones. Hold and setup were not compared path by path.

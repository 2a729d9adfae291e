.. ============================================================================
.. top-r7.rst  Padded port registers, tile pin limits, taller spine
.. ============================================================================

===============================================================
top-r7: Padded Port Registers, Tile Pin Limits and Taller Spine
===============================================================

1. Run
======

The top was rebuilt from the floorplan with four changes against run top-r6,
and run in two variants side by side to global route.

* The routed tile's Liberty views carry pin limits: 80 ps of slew at every
  input and 5 fF of load at every output. The views' input constraints hold
  only for a driver like the BUFx4 of the tile's own sign-off, and the
  output arcs only for a buffer next to the pin.
* Each port register is padded by 6 sites at either side in global
  placement, so that the registers spread over their 20 um region.
* Scan chains are cut before a whole tile would take a chain past 1,150
  flops.
* The top now reads the tile views of run tile-r3. Run top-r6 had read an
  older copy of them (its copy rule had not run since).

Variant a keeps the 55.08 um spine. Variant b has a spine of 60.48 um, and
its global route was run a second time with lower layer adjustments (0.15
on M2, 0.05 on M3 to M7), on the same clock tree database (variant b2).

2. Results
==========

The pin limits did what they were for. In variant a, repair found 486
capacitance and 49 slew violations at placement and inserted 671 buffers,
and the tile's Gardner output ``ted_error[1]`` now drives 4.8 fF with 77 ps
of slew, against 14.6 fF and 228 ps in run top-r6. The segment 3 error sum,
the worst path of every run since top-p2, went from -66.5 to -10.9 ps after
the tree::

   g_tile[14].u_tile/ted_error[1] (pyxis_tile)      4.8   77.0  145.2  145.2
   wire24253/Y (BUFx2_ASAP7_75t_L)                 12.5   84.3   62.7  207.9
   ...
   _57314_/Y (AO32x2_ASAP7_75t_L)                  20.6  105.7   78.1  929.8
   g_segment[3].u_segment.error_sum[20]$_SDFF_PN0_/D      148.9   36.6  966.4
   -88.4   slack (VIOLATED)                                      (placed, ideal clock)

The path still holds 16 cells of logic, because the four tile errors are
added as two 20-bit sums and a third sum of those. After the tree, the
central error sum of the timing loop, fed by the segment sums, had only
-4.4 to +62.5 ps (variant b), so a useful skew on the segment registers
would not have closed both stages.

The padding did not lower the congestion. The congested cells lie in the
same column over the west port registers, at x = 10 to 20 um over the whole
spine height, and at the spine corners of the east end. Each vertical cut
through a port region carries all 1,025 pin and register wires, on top of
the registers' own pin access on M2, whatever the registers' spread. The
taller spine of variant b and the lower adjustments of variant b2 lowered
the overflow but left the same places over capacity.

3. Figures
==========

The figures of the variants are given in the following table, with run
top-r6 for reference.

======================================  =========  =========  =========  ==========
Figure                                  top-r6     top-r7a    top-r7b    top-r7b2
======================================  =========  =========  =========  ==========
Spine height (um)                       55.08      55.08      60.48      60.48
Setup WNS at SS, placed (ps)            -152.6     -88.4      -118.3     as r7b
Setup WNS at SS, after the tree (ps)    -66.5      -10.9      -50.6      as r7b
Setup TNS at SS, after the tree (ps)    -269.9     -12.2      -84.3      as r7b
Hold WNS at FF, after the tree (ps)     7.8        8.2        8.1        as r7b
Largest port-register offset (ps)       17.2       15.0       13.0       as r7b
Largest clock-pin slew at TT (ps)       36.2       46.3       34.3       as r7b
Global-route total overflow             558        741        374        102
Global-route congested cells            313        399        261        91
======================================  =========  =========  =========  ==========

4. Open
=======

No variant routed globally without overflow, so none was routed in detail.
The port registers have to leave the spine: run top-r8 puts them in columns
beside both tile rows at each end of the die, and adds the two rows of full
adders ahead of each error sum.

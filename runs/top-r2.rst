.. ============================================================================
.. top-r2.rst  Segment regions under the stream columns
.. ============================================================================

=================================================
top-r2: Segment Regions under the Stream Columns
=================================================

1. Run
======

The top was synthesized with the Kogge-Stone carry map of run top-r1 and
floorplanned with the abstract of the routed tile. In addition, every
register of ``g_segment[s]`` was held in an inclusive region over the spine
under the two tile columns of stream s, from the end of the west port region
to the start of the east port region. The regions place 699, 686, 686 and
686 registers.

2. Result
=========

Repair at placement ended far worse than run top-r1::

   [INFO RSZ-0094] Found 1767 endpoints with setup violations.
   final | ... | -78.222 | -18142.5 | -4456.8 | 376 | g_segment\[3\].u_segment.error_sum\[20\]$_SDFF_PN0_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

The error sum of each segment and its result registers now sit at their own
columns, away from the central error sum and the east port, so both the
Gardner reduction and the result trip lost their margin. Legal placement then
ran for six minutes on one thread against 15 s in run top-r1, and was
stopped.

3. Decision
===========

The regions are withdrawn. The carry map is kept. The uneven load of the
clock taps, which the regions were also meant to cure, is left to the tap
balance of the clock tree script. The figures are given in the following
table.

==============================  =========  =========
Figure                          top-r1     top-r2
==============================  =========  =========
Setup WNS at SS, repair (ps)    -39.4      -78.2
Setup TNS at SS, repair (ps)    -111.7     -4,456.8
Violating endpoints             -          1,767
==============================  =========  =========

4. Not run
==========

Legal placement did not finish, so no placed report, clock tree or routing
exists for this run.

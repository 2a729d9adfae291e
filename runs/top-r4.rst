.. ============================================================================
.. top-r4.rst  First global route of the top
.. ============================================================================

=====================================
top-r4: First Global Route of the Top
=====================================

1. Run
======

The clock tree database of run top-r3 was routed globally on M2 to M7. The
first attempt used track reductions of 0.40 on M2, 0.30 on M3, 0.25 on M4
and M5 and 0.20 on M6 and M7, with 100 congestion iterations. It spent four
minutes in pin access and was still removing overflow at its fifth extra
iteration after 15 minutes, and was stopped. A second attempt with 0.30 on
M2, 0.15 on M3 to M5 and 0.10 on M6 and M7 reached its 13th of 30 extra
iterations in 30 minutes, three minutes each, and was stopped too. The third
ran 3 extra iterations with congestion allowed, to read the map.

2. Result
=========

The router's own summary shows a lightly used die with local overflow on the
horizontal layers::

   Layer    Resource     Demand   Usage (%)   Max H / Max V / Total Overflow
   M2         926848     274421     29.61%       12 /  0 / 4138
   M4        1083381     400293     36.95%        7 /  0 / 2891
   M6        1065054     300214     28.19%       12 /  0 / 4153
   Total     7141664    1320406     18.49%       33 / 14 / 11748

The congestion report holds 3,186 cells. By x, 2,310 lie between 0 and 25 um
and 702 between 350 and 400 um, so nearly all are at the two port regions.
There the 1,024 west pins end and the 1,024 trips to the segments start
within 20 um, on the spine height of 53 um and on M6 over the first and last
tile columns, and the east port repeats it for the results.

3. Fix
======

Each port region is widened from 20 to 45 um, so that the pins end and the
trips start over a longer stretch of the spine and the port registers no
longer fill their region. This needs a new placement. The track reductions
of the second attempt are kept, and the extra iterations are set to 10.

4. Not run
==========

Detailed routing was not started, because the global route had overflow.

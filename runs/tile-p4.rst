.. ============================================================================
.. tile-p4.rst  SLVT allowed in timing repair
.. ============================================================================

=========================================
tile-p4: SLVT Allowed in Timing Repair
=========================================

1. Cause
========

Run tile-p3 sized the outline for 58% utilization (the placed tile had been at
56%). The denser placement lengthened the Gardner stage, and repair with LVT and
RVT alone stopped short::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   final | ... | -21.722 | -233.8 | -48.1 | 14 | ted_error\[17\]$_SDFF_PN0_/D

The worst path ran from ``res_samples[41]`` through a buffer and 21 LVT gates, the product
(y[j] - y[j-2]) x y[j-1] and the three-term sum, to ``ted_error[17]`` (913 ps of
arrival against 889 ps required).

2. Fix
======

SLVT was added to the flavours that repair may use. Synthesis still maps to LVT
and RVT, so SLVT appears only where repair swaps a cell on a failing path.

3. Result
=========

The figures before and after are given in the following table.

==============================  =========  =========
Figure                          tile-p3    tile-p4
==============================  =========  =========
Setup WNS at SS (ps)            -24.1      +12.9
Setup TNS at SS (ps)            -58.8      0.0
Hold WNS at FF (ps)             +4.9       +4.9
Cells                           9,437      9,418
SLVT share (%)                  0.0        3.7
Utilization (%)                 58.4       58.0
==============================  =========  =========

Of the 421 resized cells, 361 were flavour swaps. The SLVT share stays far below
the limit of 28%. Later netlists met timing without any SLVT (tile-p7 onwards).

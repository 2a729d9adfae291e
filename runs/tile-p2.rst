.. ============================================================================
.. tile-p2.rst  Setup margin and port hold repair at placement
.. ============================================================================

====================================================
tile-p2: Setup Margin and Port Hold Repair
====================================================

1. Cause
========

The first placed tile (tile-p1) met setup after repair at global placement
(+0.1 ps) and lost it in legalization, because repair had stopped exactly at
zero slack. The worst path was the result stage, from the carry-save rows to
``res_samples``, with 838 ps of logic at SS::

   0* | ... | -236.835 | ... | g_result\[4\].lane.rows_in\[4\]$_SDFF_PN0_/SE
   final | ... | 0.106 | ... | res_samples\[56\]$_SDFF_PN0_/D
   -22.9  890.1   library setup time
   -9.4   slack (VIOLATED)

Hold at FF missed on two input ports with a zero minimum delay, ``rst_n`` into
``reset_q`` and ``scan_in`` into the first SI pin (-9.3 ps).

2. Fix
======

Setup repair now runs with a 20 ps margin, so that legalization has room. A hold
repair with a 5 ps margin follows it, at FF. Clocks are ideal at this stage, so
it touches only port paths and SI paths that setup repair had sped up. Port
budgets count from the mean clock arrival, so these buffers stay valid after the
clock tree.

3. Result
=========

The figures before and after are given in the following table.

==============================  =========  =========
Figure                          tile-p1    tile-p2
==============================  =========  =========
Setup WNS at SS (ps)            -9.4       +2.9
Setup TNS at SS (ps)            -69.8      0.0
Hold WNS at FF (ps)             -9.3       +5.2
Cells                           9,429      9,504
Hold buffers                    0          58
Utilization (%)                 56.0       56.4
==============================  =========  =========

Repair reached only +10 ps of the 20 ps margin. Clocks were ideal and no global
route was run for either figure.

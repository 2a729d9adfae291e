.. ============================================================================
.. top-r15.rst  Fanout limit and a last electrical repair, stopped
.. ============================================================================

=================================================
top-r15: Fanout Limit and Last Electrical Repair
=================================================

1. Run
======

Top-r15 reran the top from its repair stage (6_repair) on the checkpoints
and tile views of top-r14, with commit 4be89d9. It answers the electrical
miss of sign-off run top-r14-so2, where one BUFx10 (place20584, inserted by
timing-driven global placement) drove 114 shifter selects of segment 0. A
probe of that net on each checkpoint of top-r14 read its worst load slew at
SS as follows:

==============================  ===============
Parasitics                      Worst load slew
==============================  ===============
Placement estimate, 6_repair    160 ps
Route estimate, 9_groute        248 ps
Extracted, sign-off SPEF        348 ps
==============================  ===============

The route repair aimed 20% below the 320 ps limit (256 ps), so the net
passed it, and extraction added 40%. The tile output g_tile[0]
res_samples[30] read 4.96 fF on the route estimate and 5.53 fF extracted
(limit 5 fF), above the 4 fF that the 20% margin aims at; the checkpoint
holds the layout after the last legalization, so which round last
repaired that net was not read.

The changes were a fanout limit of 32 for every electrical repair (set in
the flow's sessions, not in the constraints), slew and capacitance margins
of 30% and 25% on the route estimate, and a last electrical repair with
those margins, a legalization and a new route after the two repair rounds.

2. Results
==========

The following table compares the stages with top-r14.

=====================================  ==============  ==============
Figure                                 top-r14         top-r15
=====================================  ==============  ==============
Fanout violations found at 6_repair    -               226
Setup WNS / TNS at SS, placed (ps)     -30.8 / -81.3   -19.4 / -150.8
Setup WNS after the tree (ps)          -7.0            -6.9
Route estimate after round 2 (ps)      -7.2            +0.9
Route estimate after the last repair   -               -44.4
(ps)
Hold after the last repair (ps)        -               -2.0
Pins over a limit after the last       -               3
repair
=====================================  ==============  ==============

The last electrical repair inserted 94 buffers on 182 nets. With no timing
repair after it, it chained seven buffers (wire31870, load_slew31864 to
31869, wire31865) between place22065 and place22053 on the select net of
g_segment[3].u_segment.phase_copy[9], and the path into g_tile[14]
win_samples[73] fell to -44.4 ps. Three pins were still over a limit on
the new route (wire32052/A 377 ps, place22600/A 322 ps, g_tile[1] scan_in
83 ps against 80 ps): the legalization after the repair moved cells up to
203 um again. The run was stopped nine minutes into detailed routing.

3. Fix
======

The last electrical repair now mends only the pins over the limits (slew
and capacitance margins of 0), so that it adds few buffers to a route that
the two timing rounds have closed (commit of run top-r16). The fanout limit
and the route margins stay.

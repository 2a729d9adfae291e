.. ============================================================================
.. top-r16.rst  Tile views with on-chip variation, stopped
.. ============================================================================

================================================
top-r16: Tile Views with On-Chip Variation
================================================

1. Cause of the flat timing miss
================================

Flat timing of top-r14 (the top and its 16 tile netlists with their SPEF)
missed setup by -11.9 ps at SS into g_tile[14], where sign-off, which times
each tile by its Liberty view, read +10.1 ps. The view gives one setup
value a pin, equal to the data delay from the pin to the register, less
the clock latency from the clock pin to that register, plus the register's
setup time. write_timing_model reproduced 11.82 ps on win_samples[82] (fall)
from those three terms. It removes every timing derate while it writes, and
it times the pins at 0 ps of slew. The following table breaks down that
pin's setup at SS.

=======================================  ==========  =========  ======  ======
Case                                     Pin to D    Clock to   Setup   Value
                                         (ps)        register   (ps)    (ps)
                                                     (ps)
=======================================  ==========  =========  ======  ======
View as written (0 ps slews, no derate)  157.7       166.0      20.2    11.8
Top's slews (data 33.4, clock 16.7 ps)   166.8       170.9      20.2    16.0
Top's slews with the derates             175.1       162.4      20.2    32.9
Flat timing                              175.0       161.3      20.2    33.8
=======================================  ==========  =========  ======  ======

The derates (1.05 late, 0.95 early) account for 16.9 ps, and the hold
buffer at the pin (hold782, HB4xp67, 96.7 ps at 0 ps of slew and 105.9 ps at
33.4 ps) for 9.1 ps. The SPEF of the views and of sign-off are the same.
Over all 16 tiles the view was optimistic on 1,690 of 1,696 timed input
pins at SS (median 18.8 ps, worst 40.7 ps on win_phase), and on hold at FF
on 1,483 pins (median 7.2 ps on win_samples, worst 19.0 ps), where the
tile inputs keep at least +42.5 ps flat.

2. Fix
======

flow/timing_model.tcl times every data input of the tile again after
write_timing_model, in the same session, with the derates of views.sdc, the
input at the clock edge and no clock uncertainty, and writes the result
into the view's setup and hold values. Setup is timed at an input slew of
45 ps, hold at 0 ps; the clock pin takes 0 ps for setup and 45 ps for hold.
Each input of the view carries max_transition 45 ps (80 ps before), so that
the top's repair keeps the slews that the values assume. The new SS view
gives win_samples[82] (fall) 41.4 ps of setup. Setup values of the data
inputs rose by 17.6 to 41.5 ps (median 29.9 ps), hold values by 13.3 to
19.1 ps.

3. Run
======

Top-r16 ran from global placement on the new views (commit eff5679), with
the flow of top-r15; its global route ran again with a last electrical
repair that mends only the pins over the limits (commit bf76e1d). It was
stopped after global route.

======================================  ===============  ===============
Figure                                  top-r15          top-r16
======================================  ===============  ===============
Setup WNS / TNS at SS, placed (ps)      -19.4 / -150.8   -72.9 / -5,197.9
Setup WNS / TNS after the tree (ps)     -6.9 / -11.2     -7.5 / -58.8
Route estimate after round 1 (ps)       -3.9             -0.4
Route estimate after round 2 (ps)       +0.9             -30.6
Route estimate after the last repair    -44.4            -80.1
(ps)
Pins over a limit after the last        3                119
repair
======================================  ===============  ===============

The worst placed path of top-r16 was the compute reset's fanout to the
port registers (u_compute_reset.second_stage to block_samples[968]),
which the tree's repair mended. After the route rounds, 119 tile inputs
stood over 45 ps (up to 118.7 ps at g_tile[15] win_samples[93]), and the
worst path ran from g_segment[3].u_segment.phase_copy[9] into g_tile[14]
win_samples[65] through four hold cells placed as wire repeaters::

   _33659_/Y        AO21x2_ASAP7_75t_SL     51.4 ps
   wire25003/Y      HB1xp67_ASAP7_75t_L     65.2 ps
   wire28930/Y      HB1xp67_ASAP7_75t_L     35.0 ps
   wire33760/Y      HB2xp67_ASAP7_75t_R     95.7 ps
   wire34168/Y      HB2xp67_ASAP7_75t_R    107.5 ps
   g_tile[14].u_tile/win_samples[65]        slack -80.1 ps

The route checkpoint held 1,165 such wire repeaters (HB1xp67 and HB2xp67)
and 27 load and fanout buffers of HB1xp67 and HB3xp67, besides 2,967
HB4xp67 hold buffers: the P&R
sessions set no dont-use list, so electrical and setup repair took the
hold cells as buffers. Top-r15 already showed one (wire31812).

4. Fix
======

The hold cells are set dont-use for electrical and setup repair and freed
for hold repair in each repair stage of the top (proc hold_cells in
flow/pyxis_tr/session.tcl). The next run is top-r17.

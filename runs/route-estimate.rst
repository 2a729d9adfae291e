.. ============================================================================
.. route-estimate.rst  Route estimate against extraction on one routed top
.. ============================================================================

=================================================
route-estimate: Route Estimate Against Extraction
=================================================

1. Layout and method
====================

Every figure below comes from one layout, the routed top of run top-r14
after its threshold-voltage ECO (build/pyxis_tr/11_eco_vt.odb, setup
+10.1 ps and hold +3.3 ps extracted, runs/top-r14.rst section 5), and its
OpenRCX extraction with the platform's rcx_patterns.rules, written by
extract_routed of flow/pyxis_tr/eco_buffer.tcl
(reports/eco_buffer_before.spef). The checkpoint still holds the guides of the
route stage's last global route for every net.

Two sessions were opened on copies of the checkpoint with the SS corner
alone, functional constraints and propagated clocks, and no checkpoint
was written:

- Estimate: the layers, clock layers and layer adjustments of eco_open,
  the platform's setRC.tcl and the route stage's clock wire, then
  ``estimate_parasitics -global_routing -spef_file``. A ``global_route``
  in this session routed nothing, since every net already has a detailed
  wire, so the estimate reads the kept guides. Its SPEF was the same
  before and after that command.
- Extraction: ``read_spef`` of the extraction above.

The estimate of this checkpoint reads g_tile[0] res_samples[30] at 4.955
fF, the 4.96 fF that the route stage of top-r14 read. The shifter select
net20564 reads 215.8 ps at its slowest load, where the route stage read
248 ps, because the threshold-voltage ECO has since made its driver
faster::

   [INFO GRT-0014] Routed nets: 0
   [WARNING EST-0026] Missing route to pin _50195_/A in net _00837_.
   (6 such pins in all)

Both SPEFs were compared net by net: total wire capacitance, the part of
it that is coupling, total resistance, and the Elmore delay from the
driver to each load, solved on the full RC network with 0.6 fF at each
load pin. Routed length per layer came from the detailed wires and guide
length from the guide boxes (long side less short side). Load-pin slew
came from report_check_types with the design slew limit lowered to 150
ps, so that every pin above 150 ps was listed in both sessions. The
scripts (Tcl for the sessions, Python for the SPEF and the fits) were
kept with the build and are not part of the repository.

2. Cause
========

Wire is not what the estimate misses. Its capacitance per layer is close
to the extraction's on average, and the detailed route follows its guides
(its total length is 0.8% over theirs). The estimate under-reads delay on
long nets for two reasons, and on nets over the fanout limit for a third.

First, OpenRCX puts the ground capacitance of a wire segment half at each
end, but all of the segment's coupling capacitance at one end. A straight
wire is one segment however long it is, so on a 185 um M6 wire about 38
fF of coupling sits behind the wire's whole 2.2 kohm. The route estimate
splits every segment's capacitance evenly. Sign-off reads the same
extraction, so the flow has to follow it. On nets of 100 to 200 um, the
median ratio of extracted to estimated delay falls from 1.32 and 1.42 to
1.04 and 1.09 when the extracted coupling is split over its segment
(section 4).

Second, M6 carries more coupling than the platform's value assumes. The
long west-to-east repeater nets run on M6 beside other nets of the same
bus. There they read 0.232 fF/um against the 0.176 fF/um of setRC.tcl
(+32%), and 0.164 fF/um of it is coupling.

Third, this layout still has nets over the fanout limit of 32 (net20564,
114 loads). The detailed route threads their loads along one M2/M3 trunk,
so the path from the driver to the far load holds 3,499 ohm against 1,840
ohm on the Steiner tree of the estimate, with less wire capacitance (22.2
fF extracted against 25.3 fF estimated). Layer values cannot correct
this. The fanout limit, added in run top-r17, removes such nets before
routing.

3. Wire per layer
=================

The per-layer values of extraction were fitted by least squares on the
16,702 signal nets over 10 um (wire capacitance and resistance of each
net against its routed length per layer, with via counts for resistance).
The fitted resistance equals the RESOVER entry of the rules file for each
layer to within 0.1 ohm/um, and the fitted via resistance is 17.6 ohm
(V1 to V3), 12.2 ohm (V4, V5) and 8.6 ohm (V6) against 17.2, 11.8 and
8.2 ohm in setRC.tcl.

=====  ==========  =================  =====  =========  =========  =====
Layer  setRC C     Extracted C        Ratio  setRC R    Rules R    Ratio
       (fF/um)     (ground + coupl.)         (ohm/um)   (ohm/um)
=====  ==========  =================  =====  =========  =========  =====
M2     0.1845      0.0911 + 0.0720    0.88   46.2       29.7       0.64
M3     0.1540      0.0756 + 0.0590    0.87   36.3       31.3       0.86
M4     0.1894      0.0563 + 0.1279    0.97   20.3       18.0       0.89
M5     0.1716      0.0710 + 0.0888    0.93   19.3       19.0       0.98
M6     0.1761      0.0682 + 0.1509    1.24   11.9       11.9       1.00
M7     0.1470      0.0700 + 0.0940    1.12   12.5       12.5       1.00
=====  ==========  =================  =====  =========  =========  =====

On long point-to-point nets (one or two loads, over 100 um, 85% of the
length on one layer) the extracted capacitance per micron has these
medians.

=====  ======  ==============  ===========  =================
Layer  Nets    C (fF/um)       Coupling     Extracted C over
                               (fF/um)      estimated C
=====  ======  ==============  ===========  =================
M4     185     0.189           0.128        0.98
M6     299     0.232           0.164        1.28
=====  ======  ==============  ===========  =================

The signal nets take the same layers as their guides, and nearly the
same length.

=====  ===========  ===========
Layer  Routed (um)  Guide (um)
=====  ===========  ===========
M2     158,615      161,083
M3     142,479      135,861
M4     238,263      235,813
M5     41,449       41,844
M6     141,306      141,673
M7     10,652       10,487
Total  732,764      726,762
=====  ===========  ===========

Routed length over guide length is 1.013, 1.009, 1.006 and 1.002 for
nets of 10 to 50, 50 to 100, 100 to 200 and over 200 um. On the 970 nets
over 100 um, M6 carries 60,875 um routed against 61,088 um of guide and
M4 41,633 against 41,402 um, and the routed length of a net differs from
its guides, summed layer by layer, by 0.9% in the median and 3.7% at the
ninetieth percentile. Extracted over
estimated capacitance, summed over the same groups, is 0.979, 0.996,
1.092 and 0.933.

4. Delay on long nets
=====================

The Elmore delay to the slowest load of each of the 4,604 nets over 50 um
rises with length in extraction faster than in the estimate. The last
column moves half of each node's coupling capacitance to the other end of
its largest resistor, which stands in for a coupling split over the
segment. The ratios are medians.

=============  =====  ================  ================  ==============
Net length     Nets   Extracted over    Split coupling    Path R, ext.
(um)                  estimated delay   over estimated    over estimated
=============  =====  ================  ================  ==============
50 to 100      3,634  1.18              0.96              0.95
100 to 150     744    1.32              1.04              0.97
150 to 200     214    1.42              1.09              0.98
over 200       12     1.16              0.90              0.98
=============  =====  ================  ================  ==============

On the 299 long M6 nets of section 3 the extracted delay is 1.89 times the
estimate (1.24 with the coupling split), on the 185 long M4 nets 1.26
times (0.92 split). The extraction of net22585, the 185 um M6 wire to
place22604/A, shows the coupling at one node only::

   *RES
   4 *41561:16 *41561:18 11.8
   5 *41561:18 *41561:20 2201.41
   6 *41561:20 *41561:22 11.8
   *CAP
   6 *41561:20 0.00524793
   7 *41561:18 0.00524793
   19 *10592:20 *41561:20 0.00489981
   24 *39378:20 *41561:20 0.014105

5. Worst nets
=============

The pins that extraction reads slowest are the shifter selects over the
fanout limit and the long M6 repeater nets. Slew is at SS, C is wire
capacitance and delay the Elmore delay to the pin.

==============  ==========  =====  ==========  ==========  ===============  ===============
Pin             Net         Loads  Slew ext.   Slew est.   C ext. / est.    Delay ext. /
                                   (ps)        (ps)        (fF)             est. (ps)
==============  ==========  =====  ==========  ==========  ===============  ===============
_41987_/A1      net20564    114    348.2       215.8       22.2 / 25.3      152.2 / 78.4
place22604/A    net22585    1      341.6       177.6       50.1 / 34.4      107.6 / 45.7
place22570/A    net22551    1      319.3       222.9       42.6 / 32.8      79.3 / 47.8
place19696/A    net19677    1      317.1       190.5       48.0 / 35.4      130.7 / 77.0
_33148_/A       _05266_     3      321.5       277.0       21.8 / 18.9      25.5 / 17.0
==============  ==========  =====  ==========  ==========  ===============  ===============

The pins that the estimate reads slowest are scan ports and long M3/M4
nets at the edges of the top, where a wire has few neighbours and less
coupling than the platform's value assumes.

==============  ==============  =====  ==========  ==========  ===============
Pin             Net             Loads  Slew est.   Slew ext.   C est. / ext.
                                       (ps)        (ps)        (fF)
==============  ==============  =====  ==========  ==========  ===============
scan_out[17]    scan_out[17]    1      440.4       281.2       43.5 / 29.9
scan_out[13]    scan_out[13]    1      418.8       235.2       36.9 / 20.1
wire30463/A     scan_in[18]     1      395.8       329.7       46.3 / 32.0
scan_out[11]    scan_out[11]    1      342.2       346.2       25.9 / 25.0
place22798/A    net22779        1      315.8       311.7       38.7 / 36.7
==============  ==============  =====  ==========  ==========  ===============

Tile outputs show no per-layer bias. Over the 268 tile outputs above 3
fF, the estimate over the extraction has a median of 0.998 and ranges
from 0.76 to 1.39. The worst under-read is g_tile[10] res_samples[4], 3.71 fF
estimated and 4.89 fF extracted. Each of the 7 outputs that extraction
reads over 5 fF reads over 4.0 fF in the estimate, which is the threshold
at which the route stage puts a buffer at a tile output.

6. Layer values for the route estimate
======================================

Four sets of layer values were tried in one estimate session on the same
guides:

- platform: setRC.tcl.
- matched: capacitance and resistance per layer as extracted (section 3).
- lumped: matched capacitance, and resistance raised by the layer's
  coupling share, R (1 + Cc / C). On a single segment this gives the
  estimate's R C / 2 the value R (Cg / 2 + Cc) that extraction reads.
- long: as lumped, with the long-net capacitance and coupling share of
  M4 and M6 (section 3).

A fifth set, which raised capacitance to Cg + 2 Cc instead of raising
resistance, read setup at -194.7 ps and tile outputs 40% over extraction,
and is not listed further.

Over the 1,179 load pins above 200 ps extracted on nets of at most 32
loads, estimated over extracted slew has these medians and tenth
percentiles. The last columns count nets of at most 32 loads. Extraction
reads 41 such nets with a pin over 304 ps (320 ps less 5%). A net is
flagged when the estimate reads a pin over 320 ps less the slew margin.

=========  ======  =====  ==========  ===============  ===============
Values     Median  P10    Setup WNS   Flagged at 20%   Flagged at 30%
                          at SS (ps)  (of them over    (of them over
                                      304 ps ext.)     304 ps ext.)
=========  ======  =====  ==========  ===============  ===============
platform   0.805   0.680  +4.1        11 (6)           74 (15)
matched    0.888   0.755  +17.2       28 (11)          115 (26)
lumped     0.925   0.810  +6.1        106 (33)         281 (40)
long       0.952   0.846  -0.5        149 (37)         359 (41)
=========  ======  =====  ==========  ===============  ===============

On the pins over 280 ps extracted the long set reads a median of 0.93 and
a tenth percentile of 0.82, the platform values 0.67 and 0.54.
Extraction reads setup at +10.1 ps on this layout.

With the long set, extracted over estimated capacitance is 1.016, 0.975,
0.966 and 0.821 for nets of 10 to 50, 50 to 100, 100 to 200 and over 200
um, and 0.989 over all nets. The Elmore delay of the 920 nets over 100 um
with at most 32 loads reads 0.85 extracted over estimated in the median,
from 0.59 to 1.11 between the tenth and ninetieth percentiles (platform
values: 1.37, from 0.90 to 2.12). The spread that remains comes from the
neighbours of each wire and from where its segments end, which no value
per layer can follow.

7. Proposed change
==================

The route stage should estimate with the long set and keep its slew
margin of 30%. On this layout that flags every one of the 41 nets of at
most 32 loads that extraction reads over 304 ps, against 15 of them with
the platform's values, and flags 359 nets of at most 32 loads in all
against 74. The values go in the global-route section of
flow/pyxis_tr/settings.tcl:

.. code-block:: tcl

   # layer  capacitance (fF/um)  resistance (kohm/um)
   set route_layer_rc {
     M2 0.1631 0.04283
     M3 0.1346 0.04501
     M4 0.1890 0.03026
     M5 0.1598 0.02954
     M6 0.2320 0.02028
     M7 0.1640 0.01968
   }

In flow/pyxis_tr/global_route.tcl, and before the estimate of the new
route in eco_buffer_apply.tcl, they replace the platform's values after
open_top. The clock wire is set again after them, since it takes the M5
values:

.. code-block:: tcl

   foreach {layer capacitance resistance} $route_layer_rc {
     set_layer_rc -layer $layer -capacitance $capacitance -resistance $resistance
   }
   set_wire_rc -clock -layer $clock_wire_layer

The resistance values are not wire resistance. They carry the coupling
that extraction puts at one end of each segment, so they hold only for
the route estimate. The placement estimate and the clock tree keep
setRC.tcl. Capacitance with these values stays within 3.4% of extraction
on nets of 50 to 200 um. Setup on the estimate reads 10.6 ps below
extraction with them (6.0 ps with the platform's values), so the route
setup margins of 25 and 15 ps may be larger than needed. That was not
tried.

8. Not checked
==============

- No route stage was run with the new values. The flagged counts measure
  how each estimate ranks the nets of one finished layout, and say
  nothing of the buffers that repair would add or of how the route would
  then change.
- SS only. TT and FF, and the slew at driver pins, were not compared.
- The Elmore figures assume 0.6 fF at every load pin. The coupling split
  of section 4 is a stand-in, not a second extraction.
- Whether sign-off's extraction uses the same options as extract_routed
  (the same rules file and defaults) was taken from the flow, not read
  from the sign-off command.
- The high-fanout nets of this layout predate the fanout limit of 32. How
  far the detailed route's trunk lengthens the path on a net of 32 loads
  was not measured.
- Clock nets were left out of every fit.

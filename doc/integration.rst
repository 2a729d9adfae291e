.. ============================================================================
.. integration.rst  Pyxis-TR placement, supplies and hand-off views
.. ============================================================================

.. |run| replace:: top-r23

=============================
Pyxis-TR Integration Notes
=============================

1. Design
=========

Pyxis-TR is delivered as the hardened block ``pyxis_tr``, which contains 16
copies of the hardened tile ``pyxis_tile``. The chip places ``pyxis_tr`` as
one macro, joins its supply straps to the chip grid and times it with the
views listed in section 8. The tile views are delivered as well, because the
top's own views were made with them and a flat timing run needs them.

The layout and timing figures in this document come from hand-off run
|run|, whose tiles are those of tile run tile-r5. ``make handoff`` writes
the views into ``build/handoff`` with their manifest. Port behaviour,
registers and reset effects are defined in the Pyxis-TR Interface
Definition. Both levels of the release run give SIGNOFF PASS, also with
``signoff run --release`` (runs/release-1.0.rst).

2. Placement
============

2.1 Outline and Pins
--------------------

``pyxis_tr`` is a LEF block of 394.416 x 213.84 um with its origin at the
lower left corner. The abstract is drawn in orientation R0, and the sides
below refer to that orientation. Samples enter on the west edge and leave
on the east edge, so the block is placed with its west edge towards the ADC
deskew partition and its east edge towards the equalizer.

The pins of each side are given in the following table. Every signal pin is
0.240 um long.

=====  ====================================================  ======  ===========  ====================
Side   Ports                                                 Pins    Layers       Span
=====  ====================================================  ======  ===========  ====================
west   ``west_valid``, ``west_xi``, ``west_xq``,             1,025   M4 and M6    y 4.496 to 209.360
       ``west_yi``, ``west_yq``
east   ``east_*``                                            1,029   M4 and M6    y 4.496 to 209.360
north  clocks, resets, AHB-Lite, slot strobe, scan           141     M5 and M7    x 185.004 to 209.436
south  none
=====  ====================================================  ======  ===========  ====================

The north pins are held within three channel widths of the central channel
between the tile columns, so that the chip's control wiring meets the block
at one place.

2.2 Obstructions
----------------

The abstract obstructs M1 to M7 over the outline, from 1.057 um above the
south edge to the north edge. The chip can route over the block on M8 and
M9 only. The top routes its own signals on M2 to M7.

2.3 Tile
--------

``pyxis_tile`` is a LEF block of 41.04 x 66.42 um. Its 194 signal pins are on
M5 along its south edge, and it obstructs M1 to M5. The top places the tiles
in two rows of eight, orientation R0 in the north row and MX in the south
row, so that every tile's pins face the spine. The widest channel between
tiles in |run| is 8.208 um.

3. Power
========

3.1 Supply Pins
---------------

The block has one supply, ``VDD``, and one ground, ``VSS``. Both are pins of
the abstract on M7, as straps that run south to north from y = 1.071 um to
y = 212.769 um. The chip's grid must reach every strap through V7 from M8.
The straps are listed in the following table.

====  ========  ======  ==================  =====  ================
Net   Layer     Width   First strap at x    Pitch  Straps
====  ========  ======  ==================  =====  ================
VSS   M7        0.544   1.808 um            10.8   37
VDD   M7        0.544   2.448 um            10.8   37
====  ========  ======  ==================  =====  ================

Each VSS strap lies to the west of its VDD strap, 0.096 um apart.

3.2 Internal Grid
-----------------

The block's own grid is given in the following table. The M6 and M7 straps
cross the whole die, tiles included, and M6 joins the tiles' M5 straps,
which are the tiles' supply pins.

=====  ===========  ========  ========================================
Layer  Width (um)   Pitch     Use
=====  ===========  ========  ========================================
M1     0.018        0.54      cell rails
M2     0.018        0.54      cell rails
M5     0.12         5.4       top straps over the spine and channels,
                              tile straps inside each tile
M6     0.288        5.4       top straps over the die
M7     0.544        10.8      top straps over the die, supply pins
=====  ===========  ========  ========================================

3.3 Static Drop
---------------

The specification's limit of 3% static drop per rail is shared out between
the levels of the block. The tile is held to 1.5% and the top to 1.5%, each
by the limits of its own sign-off configuration. The voltages at the three corners are those of the kit's Liberty.

======  =======  ===========
Corner  Supply   Temperature
======  =======  ===========
SS      0.63 V   100 C
TT      0.70 V   25 C
FF      0.77 V   0 C
======  =======  ===========

4. Clocks and Resets
====================

4.1 Clocks
----------

The block has two clocks, which are asynchronous to each other. Their
periods in each mode are given in the following table.

==============  ===============  ========  ========
Clock           Pin              func      shift
==============  ===============  ========  ========
``clk``         ``clk``          941 ps    10 ns
``fabric_clk``  ``fabric_clk``   2.5 ns    10 ns
==============  ===============  ========  ========

Every constraint set carries 28 ps of setup and 8 ps of hold uncertainty on
both clocks, and on-chip variation as derates of 0.95 and 1.05 on cell and
net delay. Paths between the two clocks are bounded to one period of the
receiving clock, with no hold check, because every crossing passes a
synchronizer.

4.2 Insertion Delay
-------------------

The insertion delay of each register is taken midway between its early and
late clock arrival, from the clock pin of the block to the register's clock
pin. The mean and the skew (the spread of the set) of each register set in
|run| are given in the following table, in ps. A tile register is reached
through the tile's clock pin and the tile's own tree, whose delay is taken
from the tile's Liberty view of tile-r5 (145.3 to 179.7 ps at SS).

==========================  ===============  ===============  ===============
Registers                   SS               TT               FF
==========================  ===============  ===============  ===============
``clk``, all in the top     445.7 / 62.1     338.5 / 62.6     278.7 / 64.5
``clk``, west port          442.6 / 24.0     336.1 / 21.1     276.6 / 19.9
``clk``, east port          440.7 / 30.1     334.8 / 25.1     276.0 / 23.1
``clk``, slot port          454.4 / 0.1      344.5 / 0.1      283.2 / 0.1
``clk``, tile registers     452.7 / 9.8      344.2 / 7.8      283.7 / 6.6
``fabric_clk``, all         73.6 / 13.5      54.4 / 13.9      44.6 / 14.8
``fabric_clk``, AHB-Lite    75.5 / 7.6       56.4 / 7.6       46.8 / 8.0
inputs
==========================  ===============  ===============  ===============

4.3 Resets
----------

``rst_n`` and ``fabric_rst_n`` are asserted asynchronously and released
through a synchronizer in their own domain. Their minimum lengths are given
in the Pyxis-TR Interface Definition, section 8.1. Each raw reset net is
bounded to one period of its own clock and has no hold check.

5. Port Timing
==============

5.1 Budgets
-----------

Each input budget is the delay after the clock edge at which the input
arrives at the pin, and each output budget is the part of the period that
the chip needs after the pin. The budgets of the top are given in the
following table.

=====================  ==============  ========  ==============================
Ports                  Clock           Budget    Mode
=====================  ==============  ========  ==============================
``west_*``             ``clk``         420 ps    both
``east_*``             ``clk``         420 ps    both
``slot_strobe``,       ``clk``         330 ps    both
``slot_frame``
``h*``                 ``fabric_clk``  1.25 ns   both
``scan_in``,           own chain's     40% of    both (376.4 ps on ``clk`` and
``scan_out``           clock           period    1 ns on ``fabric_clk`` in func,
                                                 4 ns in shift)
=====================  ==============  ========  ==============================

Every output is loaded with 3 fF, and every input is driven by a
BUFx4_ASAP7_75t_R. ``scan_en`` is static, held at 0 in ``func`` and at 1 in
``shift``.

5.2 Reference Point
-------------------

The budgets count from the clock arrival at the block's registers, not from
the clock pin. The block's own constraints name one register of each clock,
the one nearest the mean arrival, as the reference pin of every port delay.
OpenSTA takes that register's late arrival on max paths and its early
arrival on min paths.

The hand-off SDC files give the same constraints as plain delays against
the clock edge at the pin. An input delay there is the budget plus the
reference arrival, and an output delay is the budget less it, so each file
holds for one corner only. Each file names its reference registers and
their arrivals in its header. The reference arrivals of |run| are given in
the following table, late and early, in ps.

==============  ===============  ===============  ===============
Clock           SS               TT               FF
==============  ===============  ===============  ===============
``clk``         475.99 / 415.46  362.36 / 314.65  297.75 / 259.70
``fabric_clk``  80.94 / 65.66    59.39 / 48.90    48.44 / 40.38
==============  ===============  ===============  ===============

For example, the west inputs at SS carry a max input delay of 420 + 475.99 =
895.99 ps and a min input delay of 415.46 ps against the edge of ``clk`` at
the pin.

5.3 Slack at the Ports
----------------------

The worst slack through each port group in |run|, in ``func`` mode, is given
in the following table in ps. Setup is reported at SS and hold at FF.

====================  ========  ========
Ports                 Setup     Hold
====================  ========  ========
``west_*``            110.1     17.2
``east_*``            233.8     43.5
``slot_*``            344.2     19.4
AHB-Lite inputs       892.1     9.0
AHB-Lite outputs      1004.0    44.9
``scan_in``           34.7      12.8
``scan_out``          84.6      50.7
====================  ========  ========

The whole block has a setup WNS of 8.3 ps at SS and a hold WNS of 5.9 ps at
FF in ``func`` mode, with no failing endpoint in either mode at any corner.

6. Scan
=======

The top has 20 scan chains (``SCAN_CHAINS``). Chains 0 to 18 shift on
``clk`` and carry the tiles' chains within them. Chain 19 shifts on
``fabric_clk``. No chain mixes clocks. The floorplan checks of the layouts
of |run| and tile-r5 find 7,108 scan flops and tiles on the top's chains,
1,150 flops in the longest chain, and one chain of 560 flops in the tile.
Both clocks shift at 100 MHz with ``scan_en`` held at 1.

7. Latency and Recall
=====================

The framer and the switch controller rely on the figures in the following
table. They are properties of the RTL. The testbench measures them, and the
handshake model also checks the two AHB-Lite bounds.

======================================================================  =========================  =========================
Figure                                                                  Value                      Defined in
======================================================================  =========================  =========================
West-to-east latency, constant                                          6 cycles                   Interface Definition, 5.1
Recall-to-apply after a slot strobe                                     6 cycles                   Interface Definition, 5.3
First block of a slot at the east port                                  edge s + 10                Interface Definition, 5.3
Strobe spacing                                                          at least 8 cycles          Interface Definition, 5.3
AHB-Lite wait states before OKAY                                        at most 12                 Interface Definition, 7.2
AHB-Lite cycles with ``hreadyout`` at 0 before a compute reset's ERROR  at most 14                 Interface Definition, 7.2
First transfer free of reset ERROR after ``rst_n`` rises                sixth ``fabric_clk`` edge  Interface Definition, 8.2
======================================================================  =========================  =========================

8. Hand-off Files
=================

``make handoff`` collects the views of both levels into ``build/handoff``,
one folder for each level, and then runs ``make handoff-check``. The files of
each level are given in the following table, where LEVEL is ``pyxis_tr`` or
``pyxis_tile``, MODE is ``func`` or ``shift`` and CORNER is ``ss``, ``tt`` or
``ff``.

=================================  ==============================================
File                               Use
=================================  ==============================================
``LEVEL.gds``                      layout, the top's with the tile's inside
``LEVEL.lef``                      abstract for placement and routing
``LEVEL.v``                        gate-level netlist without supply pins, fill
                                   and taps left out
``LEVEL_pg.v``                     the same netlist with ``VDD`` and ``VSS`` on
                                   every cell
``LEVEL_CORNER.lib``               timing model of the level
``LEVEL_CORNER.spef``              parasitics extracted from the final layout
``LEVEL_MODE_CORNER.sdc``          stand-alone constraints with resolved budgets
``timing/LEVEL_MODE_CORNER.txt``   slack, port slack and insertion delay
``timing/LEVEL_MODE_CORNER.rpt``   worst paths in full
``LEVEL_timing.txt``               summary of the timing files
``MANIFEST.tsv``                   size, SHA-256, commit and run of every file
``integration.rst``                this document
=================================  ==============================================

The timing files come from the final database of each level with the
extracted parasitics of the hand-off, one corner in each session. The top is
timed with the tiles' Liberty views.

``make handoff-check`` reads the folder back in fresh OpenROAD sessions, one
for each level, mode and corner. Each session reads the kit's LEF and
Liberty, the level's netlist (the top's linked against the tiles' views),
its parasitics and its SDC. It fails on a constraint that matches no object,
on any item that ``check_setup`` reports, on a loaded net without
parasitics, and on a slack that differs by more than 0.05 ps from the
timing files. It also holds the abstract and the Liberty view to the
netlist's ports, the stream to the abstract's outline, the netlist with
supply pins to the plain one, and every file to the manifest. In |run| all
298 items passed.

9. Notes for Integration
========================

* ``write_timing_model`` gives ``VDD`` and ``VSS`` in the Liberty views as
  plain input pins with no capacitance.
* The kit's clock gates carry a condition on their falling arc that stops
  OpenSTA from passing a clock edge while ``SE`` is 1. The block's timing
  and the read-back check drop that condition in a copy of the kit's
  Liberty, so that the gated registers stay timed in ``shift`` mode. A chip
  run in OpenSTA needs the same.

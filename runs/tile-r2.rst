.. ============================================================================
.. tile-r2.rst  Port buffers and hold margin of the tree stage
.. ============================================================================

==================================================
tile-r2: Port Buffers and Tree Hold Margin
==================================================

1. Cause
========

Run tile-r1 failed the electrical check on eight ports that met logic with no
buffer between, and left 4.9 ps of hold at FF, less than the 4 to 6 ps that
flat timing at the top can lose::

   fail port_buffers: 8 ports meet logic with no buffer or pad between:
   scan_out, win_phase[0], win_phase[1], win_phase[2], win_phase[3] and 3 more

Repair at placement had buffered most ports for slew and hold, but not the
phase select into its comparators, ``scan_out``, which the last chain flop
shares with the capture logic, ``win_valid`` and one window bit.

2. Fix
======

Ahead of the tree, the tree stage puts a BUFx2 on every port whose net reaches
a cell other than a buffer or inverter. At the placed database these were 36
ports, because the hold buffers of the tree stage did not exist yet. The port
buffers are held during setup repair, which would take them out again, and
released for hold repair, which must put its delay ahead of them. The hold
margin of the tree stage was raised from 10 to 15 ps.

3. Result
=========

The tree stage added 75 hold buffers in place of 38, and the electrical check
passed. The buffer and its net were given one name, and the router's netlist
writer added the same number to both. Verilog keeps instances and wires in
one name space, so every check that reads the final netlist stopped on it::

   ERROR: Cannot add cell `\port_scan_en752' because a signal with the same
   name was already created at .../layout/final.v:10546.7-10546.22!

This stopped rtl, structure, crossings, equiv, power and ir, and the
parasitics check missed that net. The buffer and its net now take different
names, which is run tile-r3. The figures before and after are given in the
following table.

=======================================  =========  =========
Figure                                   tile-r1    tile-r2
=======================================  =========  =========
Port buffers added                       0          36
Hold buffers of the tree stage           38         75
Setup WNS at SS, global route (ps)       +21.2      +21.2
Hold WNS at FF, global route (ps)        +7.9       +11.8
Router violations                        0          0
Setup WNS at SS, sign-off (ps)           +39.0      +40.4
Hold WNS at FF, sign-off (ps)            +4.9       +7.8
Ports without a buffer                   8          0
Placed cells                             10,665     10,738
Cell area (um2)                          1,447.2    1,453.7
Utilization (%)                          58.6       58.9
=======================================  =========  =========

The checks that read the final netlist did not run in this run.

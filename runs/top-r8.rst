.. ============================================================================
.. top-r8.rst  Port columns and carry-save error sums
.. ============================================================================

============================================
top-r8: Port Columns and Carry-Save Error Sums
============================================

1. Run
======

Run top-r7 left the global-route overflow where every west pin wire and
port register output crosses the spine, and the segment error sums at
-10.9 ps after the tree with 16 cells of logic. This run made two changes
against run top-r7a (spine 55.08 um, the higher layer adjustments):

* The west and east port registers moved out of the spine into a column of
  10 um at each end of the die, beside both tile rows and the spine, which
  made the die 409.968 um wide.
* The four-operand error sums of the segments and of the timing loop pass
  two rows of full adders ahead of a single carry-propagate add
  (``carry_save_sum``), in place of a sum of two sums. The function is
  unchanged, and the top bench passes all 16 items with it.

2. Results
==========

The carry-save sums shortened the error path from 16 to 12 cells. After the
tree, every error sum path met timing. The worst paths were the control
block's read multiplexer, whose launching registers were clocked 88 ps
later than the capturing ones (533.1 against 445.5 ps at SS), because the
tree below one trunk tap has a level more than below its neighbour::

   clkbuf_4_15_0_clock_trunk_011_out_regs/Y (BUFx12f_ASAP7_75t_L)   531.2
   u_control.u_recall_sequencer.recall_count[1]$_SDFFE_PN0P_/CLK    533.1
   ...
   u_control.read_data[1]$_SDFFE_PN0P_/D                           1384.8
   -36.0   slack (VIOLATED)

Setup repair after the tree reached -0.2 ps. Hold repair of the scan hops
then inserted 3,065 buffers and left -30.7 ps.

The port columns made the congestion worse, not better. The overflow moved
into the west column itself, at the spine height, where the register outputs
of the whole column turn east into the spine, and to the column's two ends::

   Layer    Resource     Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        1008681     324084     32.13%        5 /  0 / 373
   M4        1186688     403132     33.97%        6 /  1 / 196
   M6        1131770     309708     27.36%        5 /  0 / 231
   Total     7791751    1620978     20.80%       18 / 19 / 939
   global_route: 429 congested cells

Every one of the 1,025 west register outputs still enters the spine through
its west end, and the router found no room for the turns between the
column's vertical tracks and the spine's horizontal ones.

3. Figures
==========

The figures of run top-r8 are given in the following table, with run
top-r7a for reference.

======================================  =========  =========
Figure                                  top-r7a    top-r8
======================================  =========  =========
Die width (um)                          394.416    409.968
Setup WNS at SS, placed (ps)            -88.4      -54.1
Setup WNS at SS, after the tree (ps)    -10.9      -30.7
Setup TNS at SS, after the tree (ps)    -12.2      -216.5
Hold WNS at FF, after the tree (ps)     8.2        3.3
Global-route total overflow             741        939
Global-route congested cells            399        429
======================================  =========  =========

4. Open
=======

The port columns were withdrawn. The carry-save sums stay. Run top-r9 goes
back to the port regions inside the spine, with a taller spine and the
lower layer adjustments of run top-r7b2.

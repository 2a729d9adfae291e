.. ============================================================================
.. tile-taps.rst  Tap count set from the first tile synthesis
.. ============================================================================

=================================================
tile-taps: Tap Count Set from the First Synthesis
=================================================

1. Figures
==========

The tile was synthesized flat with Yosys and ABC to ASAP7 LVT and RVT cells at
SS, before scan insertion, for both accepted tap counts. The counts are given
in the following table.

====  ======  ===========  =====  ===========  =====================
TAPS  Cells   Area (um2)   Flops  Clock gates  After placement buffers
====  ======  ===========  =====  ===========  =====================
4     8,496   1,165        548    5            8,655
5     9,430   1,279        535    5            9,703
====  ======  ===========  =====  ===========  =====================

The flow's own synthesis of the five-tap tile, with its adder and keep rules,
gave 10,642 cells and placed at 10,534 (run tile-p10 in runs.csv).

2. Decision
===========

Five taps come nearer the planned 24,000 cells per tile, so ``TAPS`` is 5. The
tile is still far below the plan, at about 44% of it. The plan's estimate
assumed an array multiplier per product. The tile stores Booth selects in its
coefficient ROM, so each output is a 16-row carry-save tree with no multiplier
array, and the ROM, window and pipeline flops are small. Nothing was added to
reach the planned size and no function was cut.

The whole design therefore comes to about 16 x 10,500 + 23,000, or about
191,000 cells, against the plan's 404,000. The top's own logic is near its
plan (23,141 cells in a first synthesis with the tiles and the control block
as black boxes).

3. Not run
==========

The four-tap tile went through the flow only with the first RTL (runs tile-p1
to tile-p8 in runs.csv), not with the final product stage. A trial placement of
the final RTL with buffering only, ideal clocks and no repair gave the product
stage 782 ps of arrival with four taps and 868 ps with five.

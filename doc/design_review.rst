.. ============================================================================
.. design_review.rst  Pyxis-TR review findings and their cover
.. ============================================================================

======================
Pyxis-TR Design Review
======================

1. Review
=========

The plan of Pyxis-TR was reviewed against the requirements before any design
work. Concrete cases were worked through it step by step, its budgets were
recomputed, and only faults shown by a failing case were kept. Findings R1 to
R12 come from that review of the plan. Findings S1 to S4 come from the same
treatment of the phase format and the recall as written in the Pyxis-TR Design
Specification. A1 is the change of architecture that the S findings led to,
and it was worked through in the same way. H1 is a fault of release 1.0.1,
found in the AHB-Lite slave's RTL after that release and treated the same way.

Bench runs are named by their ``test`` plusarg in the top-level testbench.
Findings on timing and the floorplan are covered by flow runs, recorded in the
run table.

2. Findings
===========

The findings, their fixes and the runs that cover them are listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - At 100 ppm the phase ran from 15.998 to 0.001 samples and wrapped, so
       the stream moved by 16 samples and 8 symbols were sent twice under an
       ordinary slip flag.
     - serious
     - The phase stays within 0 to 16 samples. At a range end it moves by one
       symbol towards the middle, with slip code 2 or 3.
     - ``test=range`` (both ends, positive and negative frequency words, all
       four codes), ``test=trace`` with ``trace=model_trace_ends``
   * - R2
     - A source that returned after 31 slots of 1 us at 10 ppm had drifted by
       10.6 samples, beyond the Gardner pull-in, yet was loaded at its old
       phase.
     - serious
     - Each entry keeps a stamp of the free-running cycle counter, and the
       recall projects the phase by frequency times elapsed cycles. Stamps and
       counter are 25 bits (S2).
     - ``test=projection``, ``test=workload``
   * - R3
     - A schedule write to the slot in progress sent the trained phase of one
       source into another source's entry and passed the same-source test
       wrongly. The first strobe after reset overwrote a preloaded entry.
     - serious
     - A current-source register with a valid bit names the outgoing source.
       The write-back uses it and never the schedule, and is skipped while the
       bit is clear.
     - ``test=collision``, ``test=reset_compute`` (write-backs after the
       frame marker)
   * - R4
     - A clock gate held the synchronous reset out of the flops behind it,
       which then kept their power-up values, and a gated valid bit could raise
       ``east_valid`` with no input.
     - serious
     - Every clock-gate enable includes the synchronized reset of its domain.
     - ``test=reset_both`` (from a random start), and ``make four-state``,
       which passes in Icarus from an all-X start with both resets at their
       minimum lengths (three orders at the top, two runs of the tile). The
       check is optimistic where a ``case`` default reloads a register, so a
       lost reset there is not seen (listed in the README).
   * - R5
     - A compute reset in slot 12 restarted the slot pointer at 0, and every
       later slot recalled the source of another slot.
     - serious
     - ``slot_frame`` marks the strobe of slot 0 and reloads the pointer.
     - ``test=reset_compute`` (reset in slot 4 of 8 and in slot 16 of 20)
   * - R6
     - A fabric reset one cycle after the request rose cleared the held
       address and data, and the compute side wrote 0 to address 0 or a mix of
       old and new bits.
     - serious
     - The address, data and direction registers have no reset and load only
       while no request is outstanding, so a write in flight lands whole or
       not at all.
     - ``test=reset_fabric`` (each phase of a write, and a write held by a
       strobe with a read at the third fabric edge after the reset),
       ``test=reset_both``
   * - R7
     - Four 8 x 9 products with constants form 33 rows and 8 compressor
       levels, 963 ps in LVT against about 862 ps available, while the result
       stage used about 480 ps.
     - serious
     - The coefficient ROM holds Booth selects, so each output has 16 rows.
       The product stage reduces them to two carry-save rows and the result
       stage does the carry-propagate add, rounding and saturation.
     - Placed timing of the tile at SS, with the SLVT share: run tile-p10,
       +54.0 ps with no SLVT
   * - R8
     - About 100 clock gates under the trunk, one per gated port stage, gave
       84 ps of port-register skew against 30 ps and no hold margin on the
       tile-to-spine paths at FF.
     - serious
     - Port registers and the spine data path are not gated, and every branch
       below the trunk taps is balanced.
     - Port-register arrivals after the tree of the top, one corner per
       session. Run top-r3: 16.7, 13.8 and 12.4 ps from the mean at SS, TT
       and FF, tile-to-spine hold +21.7 ps at FF. Run top-r5, with wider port
       regions: 37.1 ps at SS. Run top-r6, with 20 um regions again: 17.2,
       14.5 and 13.3 ps. Run top-r10, with the 72.36 um spine: 10.1, 8.0
       and 7.6 ps, tile-to-spine hold +23.1 ps at SS after the tree. Run
       top-r13, with the port regions holding their own gates and buffers:
       21.5, 17.3 and 15.1 ps, tile-to-spine hold +28.8 ps at FF after the
       tree. On the routed top (sign-off run top-r13-so1) the port-register
       offsets pass at every corner; flat timing on sign-off's extracted
       netlists gives +12.4 ps of hold out of the tiles and +15.6 ps into
       them at FF. Hold misses of -8.0 ps remain on three phase-cache scan
       paths inside the top, outside this finding. Run top-r14: 20.7, 16.7
       and 14.5 ps after the tree; sign-off run top-r14-so2 on the routed
       top reads 24.1, 19.7 and 16.8 ps and hold +5.4 ps at FF, and flat
       timing gives +6.8 ps of hold out of the tiles at FF. Run top-r17:
       18.8, 15.2 and 13.3 ps after the tree, tile-to-spine hold +23.1 ps
       at FF; sign-off run top-r17-so1 reads 14.0, 11.0 and 10.3 ps and
       hold +5.4 ps at FF, and flat timing gives +8.2 ps of hold out of the
       tiles and +65.9 ps into them at FF. Sign-off run top-r20-so1, after
       the buffer ECO's new route, reads 15.7, 12.0 and 10.0 ps and hold
       +7.4 ps at FF; flat timing gives +8.4 ps of hold out of the tiles.
       Sign-off run top-r21-so1 of release 1.0 reads 21.7, 19.2 and 17.4
       ps and hold +6.3 ps at FF. Sign-off run top-r22-so1, in ``make
       signoff`` from an empty build folder with the layout rebuilt equal,
       reads the same; flat timing, with the port budgets counted from the
       top's registers as in sign-off (runs/flat-timing.rst), gives +10.3
       ps of hold out of the tiles at FF and +2.5 ps of setup at SS.
       Sign-off run top-r23-so2 of release 1.1, on the layout made again
       for H1, reads 19.3, 15.0 and 12.4 ps and hold +5.9 ps at FF; flat
       timing gives +10.3 ps of hold out of the tiles at FF.
   * - R9
     - A slot change back to the same source raised no ``east_slot_start``.
     - minor
     - Every accepted strobe marks its first block.
     - ``test=strobes`` (frames of one slot), ``test=collision``
   * - R10
     - Two strobes one cycle apart loaded the wrong entry.
     - minor
     - Strobes must be at least 8 cycles apart. A closer strobe is ignored and
       sets ``STROBE_ERROR``. The recall reads the schedule only after the
       strobe (A1).
     - ``test=strobes`` (spacing 8 and each spacing from 1 to 7),
       ``test=collision`` (ignored strobe and a clear in one cycle)
   * - R11
     - After a bad recall the integral term could wrap the frequency word from
       full scale to the opposite sign.
     - minor
     - The frequency word saturates at plus and minus 8,191.
     - ``test=range`` (saturation at both limits)
   * - R12
     - The west and east trips are up to 470 um, not the 400 um that the
       budgets assumed.
     - minor
     - The pipeline and the budgets use 470 um, and no logic sits on the trip
       stages.
     - Placed timing of the trip stages in the first placement of the top,
       run top-p2. The die is 394 um wide, so the longest trip is shorter
       than 470 um. The placer put the segment registers beside the west
       port, so the west trip fell in the window stage, whose worst path
       (tile 8's window inputs) has -2.0 ps. Regions for the segment
       registers were tried in run top-r2 and withdrawn, because legal
       placement did not finish. Run top-r9 found that flat synthesis had
       merged the four segment copies of the phase, valid and preamble
       registers into segment 0's, so the phase crossed the whole die on
       the window stage. With the copies kept, setup at SS met at placement
       (+0.05 ps, run top-r10, die 394.4 um wide). On the routed top of
       release 1.0.1 (sign-off runs top-r21-so1 and top-r22-so1) setup at
       SS is +2.5 ps, with the worst path at a west input (west_xi[104] to
       its port register). On that of release 1.1 (sign-off run
       top-r23-so2) it is +8.3 ps, with the worst path on the window stage
       (segment 1's window register to tile 7's window input). The trip
       stages' own paths were not listed one by one.
   * - S1
     - After a compute reset in slot 16 and a frame shorter than 32 slots, the
       strobe with ``slot_frame`` loaded the prefetched entry of slot 16's
       source, and its write-back corrupted that entry.
     - serious
     - The prefetch is removed. The recall reads the schedule after the strobe
       at the pointer that ``slot_frame`` reloads, and the current-source
       valid bit is set only by the first strobe with ``slot_frame``.
     - ``test=reset_compute`` (reset in slot 16 of a 20-slot frame),
       ``test=collision`` (strobe before the frame)
   * - S2
     - With a frequency weight of 2^-16 sample per cycle, 100.5 LSB stored as
       100 put a returning source one sample off after 131,072 cycles.
     - serious
     - F is 14 bits of 2^-21 sample per cycle (plus and minus 122 ppm), the
       accumulator fraction is 21 bits, and the stamps and counter are 25
       bits, so the projection is exact modulo 16 samples.
     - ``test=projection``, ``test=trace``, model check
       ``check_projection_error``
   * - S3
     - A source recalled at 0.25 samples with F = -200 drifted by -6.5
       samples over a 2 us slot and dropped four symbols that a centred
       phase would have kept.
     - serious
     - Every slot start, load or continue, reduces the phase modulo 2
       samples and adds 8, which leaves 6 samples of drift each way.
     - ``test=range`` (0.25 samples at F = -200, loaded and continued),
       ``test=projection``, ``test=strobes`` (continues)
   * - S4
     - An entry written over AHB-Lite kept its old stamp, so the recall
       projected the new phase over time that it had not spent.
     - serious
     - A write stores the counter of its applying cycle as the stamp. No
       access is applied in the strobe cycle or the 4 cycles after it, so none
       meets the recall. A write to the current source's entry suppresses its
       write-back.
     - ``test=collision`` (write swept from s - 1 to s + 8),
       ``test=projection`` (writes 3 to 250 cycles before the recall, and
       in s + 5)
   * - A1
     - The prefetch register recomputed the projection every cycle, which
       needs a 14 x 25 multiply and two 32-way selections that do not fit one
       941 ps stage. It also caused S1 and R10.
     - serious
     - The recall is a pipeline of five edges started by the accepted strobe.
       Recall-to-apply grows from 2 to 6 cycles against the limit of 7.
     - ``test=workload`` (``FIGURE recall_cycles`` at every slot change),
       placed timing of the top
   * - H1
     - A compute reset that fell about 200 ps before a ``fabric_clk`` edge,
       while a read of LIVE waited for its acknowledge, reached the bits of
       the slave's state register through paths of unequal delay, because
       ``fabric_compute_reset_n`` is cleared asynchronously and was used as
       data. The state could load 3'b110 and then IDLE, so the read ended
       with OKAY during the reset.
     - serious
     - The slave samples the view through a ``sync_cell`` and takes every
       decision from its output. The read-data register keeps its value
       through a compute reset. The first transfer free of reset ERROR moves
       from the fourth to the sixth ``fabric_clk`` edge, and the ERROR bound
       from 13 to 14 cycles. The ``rst_n`` minimum stays 10 ns.
     - ``make reset-view`` and ``reset-view-bad``, ``make model``
       (handshake), ``test=reset_compute``, run top-r23

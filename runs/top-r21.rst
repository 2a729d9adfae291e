.. ============================================================================
.. top-r21.rst  Top of the clean make signoff run
.. ============================================================================

==============================================
top-r21: Top of the Clean ``make signoff`` Run
==============================================

1. Run
======

Run top-r21 is the top level of ``make signoff`` in a fresh clone with an
empty build folder on the present machine, started at commit a819e9e. Its
tile is tile-r5: the clean run rebuilt it with a final DEF equal to
tile-r5's (md5 3c9119e6), and its sign-off passed the record check against
tile-r5's figures (SIGNOFF PASS, 28 checks).

While the top was being built, the clone was fast-forwarded five times,
each time before the first stage that the change feeds had started, so
that every stage ran with the inputs of the last commit:

=========  ===========  ===================================================  ========================
Time       Commit       Change                                               Running at the time
=========  ===========  ===================================================  ========================
22:45      83faf24      second ECO round lists only real misses; records     9_groute
23:30      3ad525e      buffer ECO mends hold misses with delay cells        10_routed
23:31      5dccd7e      hold margin of the ECO by round                      10_routed
00:27      3f99f1e      path ends read before setup queries (see below)      none (restart)
01:53      b8b9a0e      pending row removed; report tags of the ECO rounds    none (restart)
=========  ===========  ===================================================  ========================

Each change touches only flow/pyxis_tr/eco_buffer.tcl,
eco_buffer_apply.tcl and the ECO section of flow/pyxis_tr/settings.tcl,
besides records, and the last one signoff/pending and the report tags
that rules.mk passes to the ECO rounds. The settings of each stage up to the detailed route are
written out by section, and their stamps did not change.

The first ``make signoff`` stopped in 12_eco_route with SIGSEGV in
sta::Properties::getProperty: the new hold list read a path end after a
setup query had rebuilt the paths under it. The list now reads every path
end first (commit 3f99f1e), and ``make signoff`` was started again over the
same build folder at 00:27. Make found every stage up to 11_eco_vt current
by its stamps, rebuilt nothing there, and ran the tile's sign-off again
(SIGNOFF PASS, 28 checks) before the top went on from 12_eco_route.

2. Route stage
==============

The route stage put a buffer beside 277 of 1,348 tile outputs that read
over 4.0 fF on the first estimate, took 13 scan-input cells out of the port
regions before each legalization, and ended with no overflow (1,808 s)::

   global_route: after repair at 25 ps margin, setup 7.1 ps, hold 4.8 ps
   global_route: after repair at 15 ps margin, setup 6.0 ps, hold 2.4 ps
   global_route: after the last electrical repair, setup 12.5 ps, hold -11.3 ps

The last legalization and route left -11.3 ps of hold at FF on a
phase-cache scan path (entry_stamp[2] QN to entry_stamp[23] SI, no cell
between them) whose capture clock arrives 50 ps after its launch clock.

3. Detailed route and threshold-voltage ECO
===========================================

Detailed routing (14 threads) took 3,160 s, 24.7 GB at peak, and ended
with no violation after ten passes (13,632, 2,402, 1,724, 372, 184, 127,
38, 30, 30, 0). On the extracted route the threshold-voltage ECO read
-6.0 ps of setup and -16.2 ps of hold, made 8 drivers faster for slew, 46
cells faster for setup and 5 slower for hold, and ended at +5.5 ps of setup
and -10.9 ps of hold: no swap lengthens a path that holds only its launch
register.

4. Buffer ECO, first round
==========================

On the extraction after the threshold-voltage ECO the first round listed
13 nets (five tile outputs between 4.52 and 5.31 fF, among them g_tile[14]
scan_out behind its route-stage buffer, and eight pins over 304 ps) and
three hold misses, which got an HB2xp67 (-10.9 ps) and two HB1xp67 (-5.4
and +2.0 ps) ahead of their scan inputs. Legalization moved 11 cells, at
most 9.5 um. The 32 nets of the new cells got new guides, and the 51,857
nets with wires lost them and kept the route stage's guides.

The route along the kept guides (14 threads) took 2,439 s, 26.1 GB at
peak, and ended with no violation after eight passes (13,435, 2,382,
1,816, 312, 67, 3, 3, 0). The threshold-voltage ECO on its extraction read
+6.8 ps of setup and +6.3 ps of hold, no pin over the slew limit and no
clock pin over 55 ps at TT (worst 45.4 ps), and made no swap.

5. Buffer ECO, second round
===========================

The second round read the same +6.8 ps and +6.3 ps, no pin over 316.8 ps
(1% under the limit), no tile output over 4.95 fF and no hold slack under
0 ps. It listed nothing, its route had nothing to route, and its
threshold-voltage ECO made no swap (stages 14_eco_route to 15_eco_vt, 214 s
in all). The finish, stream, views and pictures followed, and the top step
of ``make signoff`` took 3,164 s from 12_eco_route.

The reports of 13_eco_vt were written under the tag of 11_eco_vt
(reports/eco_vt_*), since both rounds' tags ended in the round number only
from the second round on; the figures above come from the stage logs.

6. Sign-off
===========

The second ``make signoff`` (commit 3f99f1e) ended with the top at SIGNOFF
FAIL on one item, 29 checks passed: signoff/pending still held top-r20's
electrical row, and sign-off fails a pending row under which nothing
fails::

   fail pending/*: nothing fails under the pending row pyxis_tr:electrical: remove the row

Every measured item of electrical passed. The row was removed (commit
b8b9a0e), and ``make signoff`` ran a third time over the same build, with
every stage current by its stamps (results below, excerpt in
runs/signoff-clean.txt). The figures of the top's sign-off (run
top-r21-so1) and those of top-r20-so1 are given in the following table.

=================================  ==================  ==================
Figure                             top-r20-so1         top-r21-so1
=================================  ==================  ==================
Verdict                            OPEN                PASS (30 checks)
Setup slack at SS (ps)             +7.2                +2.5
Hold slack at FF (ps)              +7.4                +6.3
Pins over 320 ps slew SS/TT/FF     1 / 0 / 0           0 / 0 / 0
Worst tile output load (fF)        under 5             4.81 at FF
Worst tile input slew (ps)         -                   44.8 at SS (45)
Port-register skew SS/TT/FF (ps)   15.7 / 12.0 / 10.0  21.7 / 19.2 / 17.4
Clock-pin slew at TT (ps)          54.2                45.4
Static drop VDD / VSS (%)          1.19 / 1.16         1.19 / 1.16
Power at TT, workload (mW)         135.75              136.4
Cell area (um2)                    6,783.3             6,913.4
Wire (um)                          813,378             816,935
=================================  ==================  ==================

The worst setup path is a west input, west_xi[104] to its port register,
whose budget counts from the port registers' mean clock arrival; the worst
hold path is the phase-cache scan path entry_phase[8] QN to
entry_stamp[15] SI. The record check passed against top-r20's figures,
and a further run with ``--record`` on the same build (SIGNOFF PASS, 29
checks and record) wrote top-r21's figures to runs/signoff.csv.

7. Own checks
=============

The third ``make signoff`` ran the project's own checks on the clean
run's build (runs/signoff-clean.txt):

- Scan flush: the tile's chain of 560 flops and the top's 20 chains
  (16,050 flops with the tiles', longest 1,150) pass, and both damaged
  netlists fail as they must.
- Four-state reset and the floorplan and scan rules of both levels pass.
- Flat timing fails: setup -7.0 ps at SS on two west inputs (west_xi[104]
  to block_samples[104]). The constraints' helper counts the port budgets
  from the register nearest the mean arrival of every register in the
  session, and with the tiles read as netlists their 8,960 registers join
  that mean, so the budget counts from 511.9 ps against sign-off's 502.4
  ps. Into the tiles +16.1 ps and out of them +44.6 ps at SS, hold +6.3
  ps at FF in func and shift. ``make signoff`` stopped final-checks at
  this failure.
- The remaining final checks, run on the same build afterwards: SLVT
  0.8% (1,740 of 220,967 cells), tile utilization 57.6% placed and 58.9%
  final, the top's final check pass.

``make handoff HANDOFF_RUN=top-r21`` on this build read every view back:
298 items passed (runs/release-1.0.rst).

8. Not checked
==============

A build of the release commit from an empty folder was not made; the run
above rests on the stamps for the stages that ran before each
fast-forward. The flat-timing check was not changed to take the block's
own budget reference, so its miss stands. The route-stage layer values
proposed in runs/route-estimate.rst were not applied. The two input paths
near the setup limit carry two HB4xp67 each from the route stage's hold
repair, and were not reworked.

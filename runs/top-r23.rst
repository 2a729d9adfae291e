.. ============================================================================
.. top-r23.rst  Synchronized compute reset view in the AHB-Lite slave
.. ============================================================================

==============================================================
top-r23: Synchronized Compute Reset View in the AHB-Lite Slave
==============================================================

1. Cause and fix
================

``fabric_compute_reset_n`` is the output of a ``reset_sync`` on
``fabric_clk`` that ``rst_n`` clears asynchronously. Release 1.0.1's
AHB-Lite slave used it as data in its transfer check, request flop, launch
and state logic, so a fall shortly before a ``fabric_clk`` edge could reach
the three state bits at different times and end a waiting transfer with
OKAY during the reset (Design Review, finding H1). Commit f573a1e puts a
``sync_cell`` (no reset) on ``fabric_clk`` in front of every such decision,
and the read-data register of the register bank loses its reset, so that a
read acknowledged before the slave sees the reset completes with its own
data. The documents give the new figures: the slave sees a compute reset
at the second or third ``fabric_clk`` edge after ``rst_n`` falls, the first
transfer free of reset ERROR moves from the fourth to the sixth edge after
it rises, and a transfer that the reset cuts ends with ERROR within 14
cycles (13 before). The ``rst_n`` minimum stays 10 ns.

The RTL change is in the top alone, so the tile was rebuilt equal (final
DEF md5 3c9119e6, the fourth equal build) and the top was laid out again
from synthesis.

2. Checks of the change
=======================

=====================================  ==================================================
Check                                  Result
=====================================  ==================================================
``make model``, handshake              no error, 556,668 states, 1,613,486 rules, 3 s
handshake with the ERROR bound at 13   counterexample at 14 cycles, so the bound is 14
handshake, ``rst_n`` length sweep      safe at 4 ``fabric_clk`` or 10 ``clk`` edges,
                                       counterexample at 3 and at 9 (Design
                                       Specification 11.3)
``make reset-view``                    the view reaches only
                                       ``u_compute_reset_sync.first_stage``
``make reset-view-bad``                the unsynchronized slave is reported at
                                       ``u_control.u_ahb_slave.state`` and the request
                                       and held registers
bench, ``test=reset_compute``          pass; fails with ``read_data`` given its reset
                                       back, and with the unsynchronized slave (76
                                       errors), both on scratch copies
sign-off ``crossings``                 pass, 8 of 8
=====================================  ==================================================

An entry of the new crossing in signoff/pyxis_tr.toml was tried on the
placed top and failed: "matches no crossing that an earlier entry has not
taken". Both ends are on ``fabric_clk``, and the crossing search does not
follow ``rst_n`` through the asynchronous clear of the ``reset_sync``, so it
lists ``rst_n`` into the six ``reset_sync`` flops and nothing behind them.
The configuration names the crossing in a comment instead, and ``make
reset-view`` checks it.

3. Layout
=========

The top was built by ``make top`` at commit f573a1e's inputs, on 8 threads
(14 for the detailed routes), with the stage times below.

=============================  ========  ==================================
Stage                          Seconds   Result
=============================  ========  ==================================
1_synth to 4_scan              55
5_global                       430
6_repair, 7_placed             189       setup -80.8 ps at SS on the
                                         placement estimate
8_cts                          314       setup -3.9 ps, hold +4.2 ps; leaf
                                         split left 54.1 ps at SS against
                                         its 42 ps target (184 leaves)
9_groute                       1,305     0 overflow; setup -15.5 ps, hold
                                         -3.1 ps after the last repair
10_routed                      2,583     0 violations after 9 passes,
                                         peak 26.2 GB
11_eco_vt                      88        extracted: setup +8.5 ps, hold
                                         -8.9 ps; 13 swaps, hold -1.0 ps
12_eco_route, 12_eco_buffer    2,379     14 nets and 3 hold cells; route
                                         0 violations after 8 passes
13_eco_vt to 15_eco_vt         293       2 swaps, then nothing to do;
                                         setup +8.3 ps, hold +5.9 ps
16_eco_clock                   86        2 swaps, clock pin 60.2 to 59.0 ps
final, stream, views           ~220
=============================  ========  ==================================

The global route's estimate read -15.5 ps on scan_in[3] into tile 3 after
the last repair's new route of every net, but extraction of the detailed
route read +8.5 ps, as the route estimate is known to differ from
extraction (runs/route-estimate.rst).

The first full sign-off of the layout from 15_eco_vt (run top-r23-so0,
with ``--record``) passed every check but ``clocks``: one clock pin read
60.175 ps at TT against 60 ps, on the gated leaf of phase-cache entry 12.
The flow's own extraction read 60.2 ps on the same pin. Since the slew is
in the leaf's wire and a threshold-voltage swap keeps every wire, the new
stage 16_eco_clock (commit bb83c9e) gives the driver of each leaf with a
pin above 59 ps at TT its faster threshold voltage, times the result on
the same extraction, and stops if setup, hold or the clock limit is missed.
It swapped the two BUFx12f leaf drivers of entries 12 and 29 from LVT to
SLVT. The finish, stream and views ran again from it; no other stage did.

4. Sign-off
===========

``make signoff`` at commit bb83c9e, over the build folder in which ``make
top`` had built the layout, redid no layout stage and ended with 9 passed,
0 failed (runs/signoff-clean.txt):

- Tile sign-off (run tile-r5-so4): SIGNOFF PASS, 28 checks passed, record
  18 of 18.
- Top sign-off (run top-r23-so2): SIGNOFF PASS, 30 checks passed, record
  21 of 21 against the figures that run top-r23-so1 wrote with
  ``--record`` on the same layout.
- Scan flush of the 20 top chains (16,052 flops with the tiles', longest
  1,150) and of the tile's chain, four-state reset and the reset view pass,
  and their damaged inputs fail.
- Flat timing passes in func and shift at SS and FF, with budget reference
  pins equal to sign-off's. It reads +12.7 ps of setup at SS where sign-off
  reads +8.3 ps, because sign-off's worst path ends at tile 7's window
  input in the tile's Liberty view, and the same path reads +20.3 ps into
  the tile's own register. Hold is +5.9 ps at FF.
- SLVT share 1.0% (2,226 of 220,628 cells); floorplan, channel (8.208 um)
  and scan rules pass.

The top's figures against release 1.0.1's (sign-off runs top-r22-so1 and
top-r23-so2) are given in the following table.

==============================  ==============  ==============
Figure                          top-r22-so1     top-r23-so2
==============================  ==============  ==============
Setup at SS                     +2.5 ps         +8.3 ps
Hold at FF                      +6.3 ps         +5.9 ps
Port-register skew at SS        21.7 ps         19.3 ps
Clock-pin slew at TT            45.4 ps         59.0 ps
Static drop, VDD and VSS        1.19%, 1.16%    1.19%, 1.16%
Worst tile input slew           44.8 ps         43.8 ps
Worst tile output load          4.81 fF         4.61 fF
Cell area                       6,913.4 um2     6,840.9 um2
Power at TT on the workload     136.42 mW       136.40 mW
==============================  ==============  ==============

The bench of commit 914cd35, which adds the CAPTURE case of the reset
view, was run on the same build with ``--only bench,coverage,mutants,gatesim``
(run top-r23-bench): 16 of 16 bench runs and 24 of 24 gate-level runs
pass, lines 458 of 458 and branches 190 of 190 are covered, and the
mutants read 30 of 30 and 18 of 20 in control, with the two survivors of
release 1.0.1.

5. Not checked
==============

- The leaf split at the tree stops 12 ps above its target, and the clock
  ECO ends 1.0 ps under the limit. The cause of the split's shortfall was
  not read.
- The route stage's last new route of every net still has no repair after
  it (hold -3.1 ps and setup -15.5 ps on its estimate here).
- The crossing of the compute reset's view is not judged by sign-off
  (section 2).

.. ============================================================================
.. flat-timing.rst  Port budget reference of the flat timing check
.. ============================================================================

=====================================================
flat-timing: Port Budget Reference of the Flat Check
=====================================================

1. Miss
=======

In the clean run of release 1.0 (runs/top-r21.rst, runs/signoff-clean.txt),
``make flat-timing`` failed at SS in func, where the top's sign-off passed
with +2.5 ps::

   FAIL func/ss/setup: WNS -7.0 ps, TNS -8.5 ps, 2 endpoints failing

Both endpoints were port registers of west inputs (west_xi[104] to its
register in block_samples). Every path across the tile boundary passed
(into the tiles +16.1 ps, out of them +44.6 ps at SS; hold +6.3 ps at FF).

2. Cause
========

The top's port budgets count from the register nearest the mean clock
arrival (constraints/pyxis_tr/ports.sdc, ``at_mean_arrival`` of the
file /opt/signoff/sdc.tcl that the SDC sources). sdc.tcl leaves the registers
of hardened blocks out of that mean, and finds those blocks by their LEF
masters in the openroad database. The top's sign-off runs in openroad with
the tiles as macros, so its mean counts the top's own registers alone.

The flat check runs in sta, with the tiles read as netlists. sta has no
database, so sdc.tcl found no block, and the 8,960 registers inside
the tiles joined the mean, whose clock arrives later than the top's
registers. The budgets then counted from another register, 9.5 ps later
at SS (511.9 against 502.4 ps), and every input budget was 9.5 ps shorter
than the one that the top was signed off with. The flat check therefore
timed other constraints than sign-off did, and its miss showed the
difference between the two references, not a path that the views hide.

3. Fix
======

scripts/flat_timing.tcl (commit 125a0a9) restricts sdc.tcl's register
list to the top's own registers: when the SDC has sourced sdc.tcl, the
session wraps sdc.tcl's list of register clock pins and leaves out
every pin inside one of the 16 tile instances. sdc.tcl itself is not
changed. A session whose SDC does not source sdc.tcl stops with FAIL
``reference``.

Each session then compares the reference pins that it picked with those
of sign-off's effective SDC for the same mode and corner
(build/signoff/pyxis_tr/timing/MODE/CORNER/effective.sdc) and fails item
``reference`` where they differ. ``make flat-timing-bad`` has a new case,
tests/cases/flat_timing_reference.sdc, whose clk budgets count from the
register that the fast corner picks; the check fails it as expected::

   FAIL func/ss/reference: budget reference pins clk at {g_segment[1].u_segment.extended[328]$_SDFF_PN0_/CLK} (sign-off: {east_yq[51]$_SDFF_PN0_/CLK}); fabric_clk at {hrdata[13]$_SDFFE_PN0P_/CLK} (sign-off: {hrdata[13]$_SDFFE_PN0P_/CLK})
   PASS flat-timing-bad: the reference case fails as expected

Before the fix the first version of the filter matched tile names as glob
patterns, whose brackets (``g_tile[14]``) are character classes there; it
filtered nothing and the new ``reference`` item failed on that run, which
is how the mistake showed.

4. Figures
==========

``make flat-timing`` at commit 125a0a9 on the netlists and extractions of
the release run's sign-off (runs top-r21-so1 and tile-r5-so2, build of the
clean run), 2 threads a session:

=============  =========  ========  ==========================  =====================
Mode, corner   Setup ps   Hold ps   Reference pin of clk        Equal to sign-off's
=============  =========  ========  ==========================  =====================
func, SS       +2.5       +18.1     extended[328] of segment 1  yes
func, FF       +257.4     +6.3      east_yq[51]                 yes
shift, SS      +5486.2    +18.1     extended[328] of segment 1  yes
shift, FF      +5713.5    +6.3      east_yq[51]                 yes
=============  =========  ========  ==========================  =====================

Setup at SS in func is now +2.5 ps, the top's signed-off figure, on the
same west input. Across the tile boundary the figures did not change:
into the tiles +16.1 ps of setup at SS, out of them +44.6 ps at SS, hold
out of the tiles +10.3 ps at FF. fabric_clk's reference (hrdata[13]) was
the same before and after, since no tile register is on that clock.

The ``make signoff`` from an empty build folder at this commit is
recorded in runs/signoff-clean.txt and runs/top-r22.rst.

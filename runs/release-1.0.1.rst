.. ============================================================================
.. release-1.0.1.rst  Release 1.0.1 of Pyxis-TR
.. ============================================================================

===========================
Release 1.0.1 of Pyxis-TR
===========================

1. Release
==========

Release 1.0.1 is the commit tagged ``v1.0.1``, named in the README. Its
build inputs are those of commit 125a0a9, on which ``make signoff`` ran
from an empty build folder in a fresh clone (run top-r22,
runs/top-r22.rst). The commits after 125a0a9 change documents and
records, and the comments, messages and one variable name of
scripts/flat_timing.tcl (commit 9183aef). ``make flat-timing`` and ``make
flat-timing-bad`` at 9183aef, on the sign-off folders of run top-r22,
passed with the same figures (setup +2.5 ps at SS, hold +6.3 ps at FF),
and the five bad cases failed as expected. ``.ci/run`` on a clean clone of
9183aef with an empty HOME: 8 passed, 0 failed, in 613 s.

Against release 1.0 (runs/release-1.0.rst) one own check changed: flat
timing counts the port budgets from the top's registers, as sign-off
does, and compares its budget reference pins with sign-off's
(runs/flat-timing.rst). No flow script, setting, constraint or source of
the layouts changed, and the run rebuilt the tile's and the top's final
DEF and GDS equal to release 1.0's.

2. Sign-off
===========

The results of ``make signoff`` (build/full/results.txt of run top-r22)
were these::

   PASS tile              532 s
   PASS tile-signoff      271 s
   PASS top              9410 s
   PASS top-signoff      1294 s
   PASS scan-flush        197 s
   PASS four-state         70 s
   PASS final-checks     1241 s
   PASS floorplan          60 s
   8 passed, 0 failed

Both verdict lines of that run were::

   SIGNOFF PASS pyxis_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pyxis_tr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff run --release`` on the same build, each with its own ``--out``,
gave::

   SIGNOFF PASS pyxis_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pyxis_tr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The check lists of both release runs are in runs/top-r22-release.txt.

3. Hand-off
===========

``make handoff HANDOFF_RUN=top-r22`` on the same build wrote build/handoff
and read every view back: handoff-check 298 passed, 0 failed, in 213 s.
Its manifest lists 59 files. Against release 1.0's hand-off (run top-r21)
every GDS, LEF, netlist, Liberty and SDC file has the same sha256; the
SPEF files differ only in their ``*DATE`` line, the timing summaries only
in their run and commit line, and integration.rst in its text. The
per-corner timing summaries are those of runs/top-r21-timing.txt and
runs/tile-r5-timing.txt.

4. Open at release
==================

The open items are listed in the README. None of them is a sign-off miss;
signoff/pending is empty.

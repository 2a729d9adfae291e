.. ============================================================================
.. release-1.1.rst  Release 1.1 of Pyxis-TR
.. ============================================================================

=========================
Release 1.1 of Pyxis-TR
=========================

1. Release
==========

Release 1.1 is the commit tagged ``v1.1``, named in the README. Its build
inputs are those of commit bb83c9e, on which ``make signoff`` ran over the
build of run top-r23 (runs/top-r23.rst). The tile's stages and the top's
stages up to 15_eco_vt were built at commit f573a1e's inputs, which equal
bb83c9e's for those stages; the clock ECO, finish, stream and views were
built at bb83c9e. The build was made in the working checkout over a build
folder that held no earlier result of the top, not in a fresh clone.

Against release 1.0.1 (runs/release-1.0.1.rst) the release changes:

- RTL: the AHB-Lite slave's synchronized view of the compute reset and the
  read-data register without reset (commit f573a1e, design review H1).
- Flow: the clock ECO stage 16_eco_clock (commit bb83c9e).
- Checks: ``make reset-view`` and its failing case; the top bench's reset
  cases (commits 7fc268c and 914cd35); the handshake model with the
  synchronizer and an ERROR bound of 14.
- Documents: the Interface Definition, Design Specification and
  integration guide for the new reset behaviour, and six corrections of
  the documents where they left the design's behaviour open.

2. Sign-off
===========

The results of ``make signoff`` (build/full/results.txt of run top-r23)
were these::

   PASS tile                1 s
   PASS tile-signoff      245 s
   PASS top                 2 s
   PASS top-signoff      1486 s
   PASS scan-flush        214 s
   PASS four-state         76 s
   PASS reset-view          4 s
   PASS final-checks     1266 s
   PASS floorplan          57 s
   9 passed, 0 failed

The tile and top steps found their stages built. Both verdict lines of
that run were::

   SIGNOFF PASS pyxis_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pyxis_tr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff run --release`` on the same build, each with its own ``--out``,
gave SIGNOFF PASS at both levels: the tile at bb83c9e, and the top twice,
at bb83c9e and again at 2dc403c, whose testbench (914cd35) adds the CAPTURE case of
the reset view (the first top run started while that change was being
written). The check lists are in runs/top-r23-release.txt.

3. Hand-off
===========

``make handoff HANDOFF_RUN=top-r23`` on the same build wrote build/handoff
and read every view back: handoff-check 298 passed, 0 failed, in 192 s.
Its manifest lists 59 files. The tile's timing summary equals
runs/tile-r5-timing.txt below its run line; the top's is
runs/top-r23-timing.txt. Its run line reads "914cd352a41e+modified",
because records and documents were uncommitted in the checkout when it
was written; no build input was. The hand-off files of release 1.0.1 were
not at hand, so the tile's files were not compared with them by hash.

4. Open at release
==================

The open items are listed in the README. None of them is a sign-off miss;
signoff/pending is empty.

5. Continuous integration
=========================

``.ci/run`` on a clean clone of commit 2dc403c with an empty HOME ended
with 9 passed, 0 failed, in 607 s. The commits after it change records
only.

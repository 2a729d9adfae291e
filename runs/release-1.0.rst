.. ============================================================================
.. release-1.0.rst  Release 1.0 of Pyxis-TR
.. ============================================================================

=========================
Release 1.0 of Pyxis-TR
=========================

1. Release
==========

Release 1.0 is the commit tagged ``v1.0``, named in the README. Its layouts are
those of the clean ``make signoff`` run: tile-r5 and top-r21
(runs/top-r21.rst, section 1, for how that run came to its last commit).
The commits after b8b9a0e, on which ``make signoff`` ran last, change only
documents and records; no flow script, setting, constraint or source of
the build differs.

2. Sign-off
===========

The results of ``make signoff`` (build/full/results.txt of the clean run)
were these::

   PASS tile                1 s
   PASS tile-signoff      270 s
   PASS top                 1 s
   PASS top-signoff      1540 s
   PASS scan-flush        121 s
   PASS four-state         88 s
   FAIL final-checks      912 s  make[1]: *** [scripts/checks.mk:61: flat-timing] Error 1
   PASS floorplan          84 s

Both verdict lines of that run were::

   SIGNOFF PASS pyxis_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pyxis_tr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff run --release`` on the same build gave::

   SIGNOFF PASS pyxis_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS pyxis_tr: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's release run was made on the clean run's build at commit 83faf24
and the top's at b8b9a0e; their excerpts are runs/tile-r5-release.txt and
runs/top-r21-release.txt.

3. Hand-off
===========

``make handoff HANDOFF_RUN=top-r21`` wrote build/handoff from the final
databases of both levels and read every view back (handoff-check: 298 passed, 0 failed, at commit 3f99f1e, whose build inputs equal the release's). Its
manifest lists 59 files; the per-corner timing summaries of both levels
are in runs/top-r21-timing.txt and runs/tile-r5-timing.txt. The manifest's
first lines were::

   # Pyxis-TR hand-off, run top-r21, commit 3f99f1ef3ac3
   file  bytes  sha256  commit  run
   integration.rst  15165  e34b577cb16e3fc8f859fba7c6eeb109e66ab7a4c46096a5262badb042ef3b50  3f99f1ef3ac3  top-r21
   pyxis_tile/pyxis_tile.gds  15127370  a615a0003c921bc018dfbb0b7a121229deb6bc3c247644a7efda821d68a13482  3f99f1ef3ac3  top-r21
   pyxis_tile/pyxis_tile.lef  31114  5a580c96e21cd989e91f08c48a380c4104c1e6cbd6fa2f2e9ea7860c86c5eac0  3f99f1ef3ac3  top-r21
   pyxis_tile/pyxis_tile.v  1220432  fa8dae9819d21c8994e61cc3d5b0b1fe962b5c2504b1b8ad2379a32b52ab0cae  3f99f1ef3ac3  top-r21

doc/integration.rst gives the figures of this run for the chip team.

4. Open items
=============

The open items stand in the README. The ones that bear on the release are
these:

- Flat timing fails by 7.0 ps of setup at SS on two west inputs, since the
  flat session counts the port budgets from a reference that includes the
  tiles' registers; sign-off, with the tiles as views, passes them at
  +2.5 ps. ``make signoff`` therefore ends with 7 steps passed and one
  failed, and the sign-off issue is not closed by this run.
- The route-stage layer values of runs/route-estimate.rst are not applied;
  the buffer ECO mends what the route stage leaves.
- The margins are small: setup +2.5 ps, a tile input at 44.8 ps against
  45 ps, a tile output at 4.81 fF against 5 fF.
- The clean run's clone moved forward five times while it ran, and
  ``make signoff`` was started again twice over the same build
  (runs/top-r21.rst, section 1).

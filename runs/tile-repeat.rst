.. ============================================================================
.. tile-repeat.rst  Repeatability of the tile flow
.. ============================================================================

==================================================
tile-repeat: Repeatability of the Tile Flow
==================================================

1. Runs
=======

Run tile-r3 signed off at +40.4 ps of setup (+21.2 ps on the global route),
and run tile-r4, rebuilt on another machine from the same tile inputs, at
+4.2 ps (+1.3 ps). Three builds of the tile were compared stage by stage to
find where the two part.

* tile-r4 is the build of 24 December on the earlier machine, whose
  checkpoints, logs and stamps were kept.
* The signoff build is the tile step of a clean ``make signoff`` at commit
  1f20bc1 on the present machine, with its sign-off run.
* tile-repeat is ``make tile`` at commit 1f20bc1 in a fresh clone on the
  present machine at 8 threads, followed by ``signoff run
  signoff/pyxis_tile.toml -j 8`` without ``--record``.

The stamps of all three builds (1_synth.md5 to 10_routed.md5) are identical,
and every file that they list matches the committed sources. No input of the
tile's stages has changed since commit 92ef970, apart from the supply check
that dbf5424 added to the power grid, which changes no result. The Yosys
version line (0.69+post) and the OpenROAD version line (26Q2) are the same in
every log. The build of tile-r3 was not kept, and its placement came from run
tile-p10 at commit ce4e476.

2. Cause
========

Synthesis does not give the same netlist twice. The three netlists have the
same 10,642 cells and the same lines, and differ only in the order of the 245
buffers that ``insbuf`` puts on connected wires. Each buffer takes the next
free number, so the same instance name drives a different net in each build.
The synthesis logs of tile-r4 and the signoff build are equal up to that pass
(apart from the build path in two ABC lines)::

   tile-r4:  Add pyxis_tile/$auto$insbuf.cc:97:execute$42084:
             $auto$hilomap.cc:47:hilomap_worker$42082 -> \gardner.adder.g_level[4].group_generate[0]
   signoff:  Add pyxis_tile/$auto$insbuf.cc:97:execute$42084:
             \g_result[6].lane.adder.g_level[2].group_generate[4] -> \g_result[6].lane.adder.g_level[4].group_generate[4]

Six more runs of the committed synthesis script in scratch folders gave six
more netlists, each with its own md5 and the same sorted lines. Two of them
ran as the flow runs, two with Yosys limited to one thread
(``YOSYS_MAX_THREADS=1``) and two with address randomization off
(``setarch -R``). Neither setting alone made the order repeat. Two runs with
both settings and ``read_slang --threads 1`` gave one netlist. A copy
of the script that wrote the design after each step showed equal designs after
``opt -purge`` and a different wire order after ``splitnets`` and ``rename``.
The same two passes, run on that design read back from a file, gave equal
results. The order therefore comes from where objects lie in memory. In the
public Yosys source that was read, ``splitnets`` keeps its wires in a map
sorted by pointer, and the installed source was not read.

OpenROAD reads the instances in netlist order, so global placement starts
from another order and ends elsewhere. From there every stage differs: 10,509,
10,530 and 10,510 cells after legal placement, and a different worst path at
each global route. The spread is that of placement and not of a setting.

3. Machine and thread count
===========================

The stages from floorplan to global route were run again on the present
machine from tile-r4's synthesized netlist, at 8 threads. Every checkpoint
from 2_floorplan.odb to 9_grouted.odb had the md5 of tile-r4's, and the route
estimate read +1.3 ps and +7.5 ps again. Detailed route and finish on
tile-r4's 9_grouted.odb gave 10_routed.odb, final.odb and final.def equal to
tile-r4's, with no violation (331 s at 8 threads).

Stages 5_global to 9_grouted were then run from tile-r4's 4_scan.odb with
``thread_count`` set to 4 and to 1 in scratch copies of the settings. Both
gave the same md5 for each checkpoint as the 8-thread runs. The flow after
synthesis is therefore repeatable and does not depend on the machine or on the
thread count of placement, repair, tree and global route.

4. Result
=========

The figures of the four builds are given in the following table. The tile-r3
column comes from its run record, and its placed cells (1) are those of run
tile-p10, whose placement it kept. Final cells count every instance of the
final DEF except fill and taps.

=======================================  =========  =========  =========  ===========
Figure                                   tile-r3    tile-r4    signoff    tile-repeat
=======================================  =========  =========  =========  ===========
Synthesized netlist, md5 (first 8)       -          c597ffad   c2225bb5   7c646403
Cells after legal placement (1)          10,534     10,509     10,530     10,510
Setup WNS after global placement (ps)    -          +46.0      +36.3      +34.6
Hold buffers of the tree stage           75         97         69         90
Setup WNS at SS, global route (ps)       +21.2      +1.3       +15.0      +10.1
Hold WNS at FF, global route (ps)        +11.8      +7.5       +14.6      +14.6
Global route wire length (um)            -          65,054     64,903     65,157
Detailed route wire length (um)          -          47,942     48,013     48,272
Router violations                        0          0          0          0
Setup slack at SS, signed off (ps)       +40.4      +4.2       +23.0      +24.4
Hold slack at FF, signed off (ps)        +7.8       +6.5       +12.5      +14.0
Cell area (um2)                          1,453.7    1,453.8    1,453.3    1,452.8
Final cells                              10,738     10,744     10,732     10,730
=======================================  =========  =========  =========  ===========

The global-route setup of the three fresh syntheses lies between +1.3 and
+15.0 ps, and the signed-off setup between +4.2 and +24.4 ps. The two figures
do not even rank the builds alike. The +36 ps between tile-r3 and tile-r4 is
one draw of this spread, with tile-r3 the best draw seen. Both sign-off runs
on the present machine failed only ``record``, because runs/signoff.csv holds
tile-r4's figure::

   fail setup_slack_ns: 0.024371, recorded as 0.004152 (within 0.0188)

5. Fix
======

Scratch copies of synth.tcl that rename the inserted buffers after the net
that each one drives, with ``autoname {c:$auto$insbuf*}`` after ``insbuf``,
gave one netlist in three runs (245 objects renamed). Renaming every BUFx2 in
the same way gave one netlist in two runs. The first form went into both
levels' synthesis scripts (commit 951ca78), and two runs of each level then
gave one netlist. The tile's slack became that netlist's draw, which missed
setup at sign-off, and the tile now repairs on its route estimate
(runs/tile-r5.rst).

6. Not checked
==============

The netlist of tile-r3 and the build folders of tile-r1 to tile-r3 were not
available, so the placement of tile-r3 was not rebuilt, and the versions of
Yosys and OpenROAD on that machine are not known. Detailed route was run at
8 threads only. The renamed netlist was not taken through placement or
sign-off. The signoff build's top level was still running and was not read.

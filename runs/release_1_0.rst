=========================
Release 1.0, clean build
=========================

Release 1.0 was not made. The block's final database passes sign-off, but
it is not from one clean build, and two of the project's own targets are
open. This record gives the clean build that was to be the release, as far
as it went, and the steps that finished the block on a copy of it.

The build is a clean clone of the repository in a folder of its own, with an
empty ``build/``, built with ``make signoff`` on 15 cores: the tile at four
threads, the block at eight, and three make jobs. Nothing was copied in
from the working build.

How it ran
==========

The build did not run in one piece:

#. Commit 105ee99, ``make -j2`` of the block's routed database and the
   tile's sign-off, from 12:08. It built the tile to GDS and its views, and
   the block through synthesis, floorplan, placement, the clock tree and
   global routing.
#. A waiting script that was to start ``make -j3 signoff`` once that
   command ended found an end marker of an earlier, stopped attempt and
   started it at 13:44 (commit 53e4e4e), while the first command was still
   in detailed routing. It ran global routing again and began a second
   detailed route in the same folder, and was stopped at 14:31. The first
   detailed route ended at 14:42 (83 minutes), but its step could not move
   its log into place, so its make stopped before the fill step. Fill and
   the copy to ``5_route.odb`` were run by hand with the flow's own targets.
   The global-route database on disk is the second run's, from the same
   inputs; the detailed route read the first's.
#. ``make -j3 signoff`` at commit b09ae34, from 14:50, built the block's
   final database and GDS, passed the tile's sign-off, and stopped in the
   ECO's detailed route with DRT-1231 at 15:43.
#. ``make -j3 signoff`` at commit 5af5a32, from 15:59, stopped at the same
   pin at 17:02.
#. ``make -j3 signoff`` at commit 88ff716, from 17:03, routed the ECO with
   11,279 nets routed again. Its detailed route had 21,954 violations after
   the first pass and 1,899 after the second, and then stopped with
   DRT-1231 at the SI pins of two flops, the same one as before and
   ``u_regfile/cfg_data[106]``. The script destroyed the wires of the first
   one's nets and started the route again, and that route was still in its
   first pass when the build was stopped at 18:18, since it could not end
   with a signed-off block within the session.

#. ``make -j3 signoff`` at commit b3b419d, from 18:57, ran the ECO with
   a full route of the block. The route ran its passes without a stop and
   was left with one M2 spacing violation beside u_sram1 (the same net as
   in the flow's route); the script's round on that net alone was stopped
   at 20:53 with the machine short of memory, while a second clean build
   was in detailed routing beside it. That second build (a new clone of
   b3b419d, from 19:03) was stopped too, in its block's detailed route,
   since both could not finish in the session.
#. ``make -j3 signoff`` at commit 60810d8, from 20:53, ran the ECO in two
   stages with keep-outs around the SRAMs: its route ended with no
   violation at 22:28, and the flow's report and GDS followed at 22:35.
   The tile's sign-off passed again. The block's sign-off failed slack,
   clocks and electrical (``runs/top_eco.rst``) and was stopped in its DRC
   (98 of 273 windows) at 23:39, with its mutants not yet run, to give the
   machine to step 8. The project's own checks stopped at the clock tree
   check, which failed; the checks after it in the list did not run.
#. Commits c854297 and 285b48c change the ECO script. Their run started at
   23:20 in a third folder, a new clone whose ``build/`` holds copies of
   this build's tile and routed block (every file of the tile and of the
   block before the ECO), so that the block's sign-off of step 7 could
   finish beside it. Its stamps match, and only the ECO and later stages
   ran there. A first start at c854297 (22:44) was stopped at 23:06 for
   285b48c. The ECO's route ended with no violation at 00:42 and the GDS at
   00:50. The tile's sign-off passed (SIGNOFF PASS, 28 checks); the block's
   failed slack and clocks (``runs/top_eco.rst``) and passed electrical,
   LVS, IR, bench, coverage, equivalence and the rest that finished; its
   DRC and mutants were stopped unfinished at 01:58.
   The project's own checks stopped at the clock tree check again and were
   run again with ``make -k`` by hand.
#. Commits 89ea545 to ed5b60e add the ECO's timing round
   (``flow/ofw_top/eco_timing.tcl``), its threshold-voltage round
   (``flow/ofw_top/eco_vt.tcl``) and the DEF stub filter of the block's GDS
   rule. They ran in the third folder of step 8 on its ECO result
   (``runs/top_eco.rst``): the timing round from 03:38 to 05:25 (after
   three starts that stopped early: two on script errors, one on an
   incremental route that read 468,000 violations), the threshold-voltage
   round at 05:30, the flow's report and GDS at 05:45 and, with the stub
   filter, again at 06:27. Sign-off of that result failed ``routing``:
   the round's extraction had dropped the router's patches. Commit e0ec9fb
   reads the timing round's SPEF instead; the round, the report and the GDS
   ran again from 07:17 to 07:30, and ``signoff run`` on the result gave
   SIGNOFF PASS at 08:20, and ``signoff run --release`` at 09:12. The timing round's database was renamed by hand
   to ``6_eco_timed.odb`` when its make rule took that name, since its
   script had not changed. The tile's sign-off passed again at 04:50
   (commit 90bc2ca). A fresh clone of commit 11b3bd8, started at 02:15 to
   be the single clean build, was stopped at 03:18 in its block's placement:
   its layout and two more ECO routes could not end within the session.

Between the steps only the ECO scripts and their make rules changed. Every
other stage's stamp holds the digests of its inputs, so nothing before the
ECO was built twice.

The database differs from the working build's from the power grid on, on
the same inputs: the power grid's database has another digest while its log
is the same, and placement starts from another HPWL. The clean build's
detailed route ended with one M2 spacing violation beside u_sram1, which the
working build's did not have, and the ECO routes that net again.

Stage times
===========

=========================  ========  =============================
stage                      minutes   note
=========================  ========  =============================
tile, synthesis            1.4
tile, floorplan            1.3
tile, placement            4.3
tile, clock tree           3.4
tile, global route         4.6
tile, detailed route       23.9
tile, final and GDS        2.2
block, synthesis           1.4
block, floorplan           1.2
block, placement           8.0
block, clock tree          4.3
block, global route        13.2
block, detailed route      83.0      shared the machine with a second
                                     route from 14:02 to 14:31
block, final and GDS       6.2
block, ECO timing round    107       step 9, detailed route 94.8
block, ECO VT round        5         step 9
tile, sign-off             39        step 2, beside the block's route
tile, sign-off, release    29        ``--release``, beside the ECO
=========================  ========  =============================

Verdicts
========

.. code-block:: text

   ofw_tile   SIGNOFF PASS ofw_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   ofw_tile   --release: SIGNOFF PASS ofw_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   ofw_top    step 7 (ECO script of 60810d8): FAIL slack, clocks, electrical; stopped in drc, mutants not run
   ofw_top    step 8 (ECO script of 285b48c): FAIL slack, clocks; drc and mutants stopped unfinished
   ofw_tile   step 9 (commit 90bc2ca): SIGNOFF PASS ofw_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   ofw_top    step 9 (threshold-voltage round of 02e5683): FAIL routing (patches dropped); stopped in drc
   ofw_top    step 9 (commit e0ec9fb): SIGNOFF PASS ofw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   ofw_top    step 9 (commit e0ec9fb), --release: SIGNOFF PASS ofw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's figures equal those in ``runs/signoff.csv``: setup +34.57 ps at
SS, hold +19.19 ps at FF, 11.09 mW, 3,349.2 um2 of cells.

The project's own checks on step 8's layouts, run with ``make -k``: the
floorplan and placement checks of both levels, the SLVT share (tile 17.8%,
hub 19.9%), the hub latency (14 cycles, limit 14) and the tile's scan
shift passed; the clock tree check failed (``runs/top_eco.rst``). The
block's scan shift was still running, and flat timing, hand-off and the
four-state run had not started, when the runs were stopped at 01:58 to end
the session; the block's DRC had reached 78 of 273 windows. Every bad input of
``own-checks-bad`` failed as it must in steps 7 and 8. CI (``.ci/run``)
passed at the end of the previous session from a clean clone with an empty
HOME in 808 s.

Second clean build
==================

A clean clone of commit 9f8b8cc started ``make -k -j3 signoff`` at 09:29
with an empty ``build/``, and was stopped at 09:50 for commit 32b6293,
which changes the threshold-voltage round. A new clean clone of 32b6293
started at 09:50 and by 10:57 had built the tile to GDS and its views and
the block through its clock tree. It was stopped at 10:58, in the block's
global route, to give the machine to the hold buffer try
(``runs/top_hold_buffers.rst``), whose detailed route needed the memory
that a second one would take. At 13:08 the same clone was fast-forwarded to
commit d4a5f5b and ``make -k -j3 signoff`` started again: the commits
between change no input of the tile or of the block's stages before the
ECO, whose stamps hold their inputs' digests, so those stages were kept and
the block's route began again. Its stages from the ECO on, and both levels'
sign-off, come from d4a5f5b.

An ECO stage and a timing round with a full route each take over an hour
and a half, and the block's sign-off most of an hour, so the whole build
takes about seven and a quarter hours on this machine, more than a session
leaves once other work has run. The build is not finished. Where it stood
at 16:03:

.. code-block:: text

   ofw_tile   SIGNOFF PASS ofw_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

==============================  ===============  ==========================================
stage                           ended            note
==============================  ===============  ==========================================
tile to GDS and views           10:37            clone of 32b6293
block through the clock tree    10:57            clone of 32b6293
tile sign-off                   13:46            SIGNOFF PASS, 28 checks
block detailed route            14:51            from 13:21, no violation left
block final report and GDS      14:57            setup +6.2 ps SS, hold +1.5 ps FF (flow's
                                                 report), 5,158 hold buffers
ECO, full route                 16:02            no violation left
ECO timing round                running          started 16:02
==============================  ===============  ==========================================

The block's layout before the ECO is not the earlier clean build's, on the
same inputs: 5,158 hold buffers against 4,127, the hub registers at 542.6
to 709.9 ps against 554.8 to 671.6 ps in the flow's report. Its tree's first
buffer came out a BUFx12f, which the ECO's clock input rule makes a BUFx5
(``wire11177``).

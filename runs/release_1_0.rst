=========================
Release 1.0, clean build
=========================

Release 1.0 is commit fd1dc35, built from a clean clone with an empty
``build/`` (the third clean build below). Both levels pass the sign-off
command: SIGNOFF PASS for ofw_tile (28 checks) and for ofw_top (30 checks),
with ``--release`` too. The block is not signed off against the project's own targets: the clock
tree check and the hold buffer check fail on it (``signoff/pending``), so
``make signoff`` ends with status 2.

Third clean build
=================

A clean clone of commit c5a0730 in a folder of its own, with an empty
``build/``, ran ``make -k -j3 signoff`` on 15 cores from 16:51: the tile's
flow at eight threads to placement, four for its clock tree and views and
twelve for its detailed route, the block's at twelve, sign-off at eight
jobs. Commit c5a0730 raised those counts from four and eight, so that the
build fits a session; the tile's layout came out the same as at four threads
(wire length 103,314 um, setup +34.57 ps at SS, hold +19.19 ps at FF, as in
``runs/signoff.csv``). At 18:41 the clone was fast-forwarded to commit
e847d57, which changes the clock tree check and records only; no stage's
inputs changed.

That command built both levels to GDS and signed off the tile, and the
block's sign-off failed ``clocks`` on three port registers 68.7 ps behind
the mean at SS (``runs/top_eco.rst``, "Port registers clocked late"):

.. code-block:: text

   ofw_tile   SIGNOFF PASS ofw_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   ofw_top    SIGNOFF FAIL ofw_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults

``signoff run --release`` on the tile, in a folder of its own from 19:26
to 19:53, gave SIGNOFF PASS with the same 28 checks. Commit fd1dc35 added
the threshold-voltage round's rule for late port registers, and mended the
hand-off SDC writer, which had stopped on a comment of the constraints.
The build was stopped at 20:41, with its own checks running, fast-forwarded
to fd1dc35 and started again with the same command: the stamps left every
stage before the threshold-voltage round as it was, so that round, the
flow's report and GDS, both levels' sign-off and the own checks ran again.

Stage times
-----------

==============================  ========  =======  ==============================================
stage                           ended     minutes  note
==============================  ========  =======  ==============================================
tile, synthesis                 16:52     1
tile, floorplan                 16:53     1
tile, placement                 16:57     4
tile, clock tree                17:00     3
tile, global route              17:04     4
tile, detailed route            17:12     8        12 threads, no violation left
tile, final, GDS and views      17:15     3
block, synthesis                17:16     1
block, floorplan                17:17     1
block, placement                17:23     6
block, clock tree               17:26     3        3,632 hold buffers
block, global route             17:34     8        4,036 hold buffers
block, detailed route           18:23     49       one violation left, which the ECO routes again
block, final report and GDS     18:28     5        setup -17.5 ps SS, hold -1.6 ps FF
tile, sign-off                  17:26     11       SIGNOFF PASS, 28 checks
ECO, full route                 19:11     43       no violation left
ECO, violations left            19:12     1        none
ECO, timing round               20:01     49       setup -0.0 ps SS, hold -1.6 ps FF once routed
ECO, threshold-voltage round    20:03     2        setup +15.4 ps SS, hold +3.3 ps FF
ECO, report and GDS             20:08     5
block, sign-off                 20:41     33       SIGNOFF FAIL, clocks
tile, sign-off, ``--release``   19:53     27       SIGNOFF PASS, 28 checks, beside the ECO
threshold-voltage round again   20:44     2        commit fd1dc35
report and GDS again            20:49     5
tile, sign-off again            20:54     12
block, sign-off again           21:30     36       SIGNOFF PASS, 30 checks
==============================  ========  =======  ==============================================

The whole build, from an empty ``build/`` to the block's first sign-off
verdict, took three hours and fifty minutes; the second command, from the
threshold-voltage round to the end of the own checks, 49 minutes.

Verdicts
--------

.. code-block:: text

   ofw_tile   SIGNOFF PASS ofw_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   ofw_tile   --release: SIGNOFF PASS ofw_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   ofw_top    SIGNOFF PASS ofw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   ofw_top    --release: SIGNOFF PASS ofw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's ``--release`` run is from the first command (commit c5a0730);
the tile's stages and files are the same at fd1dc35, whose plain run passed
again. The block's ``--release`` run (``signoff run signoff/ofw_top.toml
--release -j 10 --out build/signoff_release_top``) started at 21:31 on the
same database and passed at 22:07.

Own checks
----------

``make signoff`` ends with the project's own checks on the final layouts,
and each again on a bad input that must fail. Of the own checks two failed,
so the command's status is 2:

=====================================  ======  ====================================================
check                                  result  figures
=====================================  ======  ====================================================
tile floorplan and placement, final     pass    57,279 instances with their supplies
block floorplan and placement, final   pass    161,388 instances with their supplies
clock tree (``top-check-clock``)       fail    SS: u_tile5 +65.1 ps and u_tile6 +63.6 ps (60);
                                               core_clk 82.2 ps at wire11273/A, fab_clk 153.7
                                               ps at clkbuf_0_fab_clk/A (70). TT: 79.7 ps at
                                               clkbuf_eco_timing_3/A, fab_clk 111.6 ps (60)
hold buffers (``top-check-holds``)     fail    4,288, target under 2,000; 2,460 not needed by the
                                               present clocks with 8 ps kept at FF (estimate)
SLVT share                             pass    hub 20.01%, tile 17.82% (limit 28%)
hub latency                            pass    14 cycles, limit 14
scan shift                             pass    tile and block; block chains 3,179 and 431 long
                                               among the nine
flat timing                            pass    setup +15.4 ps SS, hold +0.1 ps FF (a hub-to-tile
                                               crossing into u_tile5)
hand-off views and checks              pass    Liberty at every port within 0.61 ps (block) and
                                               0.28 ps (tile); integration check passes
four-state reset run                   pass
every bad input                        fail    as each must
=====================================  ======  ====================================================

The clock tree check passed the rest of its targets: the hub registers'
mean at 587.5 ps at SS (limit 750), all within 100 ps of it (510.4 to
654.8 ps), the 129 port registers within 44.3 ps, the other six tiles and
the nine SRAMs within their windows.

Figures
-------

================================  ==================================
figure                            release build, commit fd1dc35
================================  ==================================
block setup, SS / TT / FF         +15.4 / +150.9 / +216.9 ps
block hold, SS / TT / FF          +29.7 / +14.0 / +3.3 ps
block port skew, SS               44.3 ps
block power at the workload       167.94 mW
block IR drop, VDD / VSS          1.06% / 1.03%
block DRC / router violations     0 / 0
mutants caught, block             93.3% and 90.0%
tile setup / hold                 +34.6 ps SS / +19.2 ps FF
tile power / IR drop              11.09 mW / 0.23%
die, block                        340.524 x 386.91 um, 131,752 um2
die, tile                         76.14 x 76.14 um, 5,797.3 um2
hold buffers, block               4,288
================================  ==================================

CI (``.ci/run``) passed from a clean clone of commit c5a0730 with an empty
HOME in 650 s, beside the build's tile flow, and from one of commit 6287b81
(these records) in 888 s, beside the block's ``--release`` run.

Earlier builds
==============

The sections below are the first two clean builds, which did not finish.
They are kept for their stage times and for what they found.

How it ran
----------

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
-----------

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
--------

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
------------------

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

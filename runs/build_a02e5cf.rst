==========================================
Block from the floorplan, commit a02e5cf
==========================================

Commit a02e5cf gives each clock pin a buffer on rows kept at the foot of
the pin channel (``runs/top_clock_tree.rst``, "Clock inputs from the
channel's foot"), and lets the threshold-voltage round speed up to three
shared clock buffers of a late tile. The floorplan changed, so the block
was laid out again from its floorplan. This is not a clean build: it ran
in the folder of the release build's copy, whose tile and block synthesis
were kept.

What was kept and what ran
==========================

The release build's ``build/ofw_tile`` (every tile stage, its views and
its GDS) and the block's synthesis results and stamps were copied into an
empty ``build/``. The stages keep a stamp of their inputs' digests, and
none of the tile's or the synthesis' inputs differ between commits fd1dc35
and a02e5cf. The block's synthesis ran again, since the floorplan's
geometry file is an input of the outline, and gave the same netlist byte
for byte; the outline and the tile's GDS are the same files as the
release build's (``cmp``).

The block's floorplan and placement ran at 22:45 to 22:53 with the files
of commit a02e5cf. The tree stage first ran with the hold cells freed
(commit 05d41eb), and its detailed route was stopped after 44 minutes at
30% of its first pass (``runs/top_hold_buffers.rst``, fourth attempt).
``make -k -j3 signoff`` then ran from 00:09 at commit a02e5cf: the block's
tree stage onwards, the tile's sign-off, the block's sign-off and the own
checks, at the thread counts of the release build.

Stage times
-----------

==============================  ========  =======  ==============================================
stage                           ended     minutes  note
==============================  ========  =======  ==============================================
block, synthesis                22:37     1        the release build's netlist, byte for byte
block, floorplan                22:46     9        with the pins and the foot buffers
block, placement                22:53     7
block, clock tree               00:13     4        4,525 hold buffers
block, global route             00:22     9        no overflow; setup +16.1 ps SS, hold +19.9
                                                   ps FF, 5,039 hold buffers
tile, sign-off                  00:24     15       SIGNOFF PASS, 28 checks, beside the block
block, detailed route           01:21     59       no violation left
block, final report and GDS     01:27     6        setup +32.8 ps SS, hold -6.3 ps FF
ECO, full route                 02:28     61       no violation left
ECO, violations left            02:29     1        none
ECO, timing round               running
==============================  ========  =======  ==============================================

The global route and the routed block's report, against the release
build's (``runs/release_1_0.rst``):

==============================  ===================  ===================
figure                          release build        this build
==============================  ===================  ===================
global route, setup / hold      +1.0 / +14.0 ps      +16.1 / +19.9 ps
hold buffers, global route      4,036                5,039
routed, setup SS / hold FF      -17.5 / -1.6 ps      +32.8 / -6.3 ps
hub registers at SS, routed     538.6 to 698.9 ps    571.9 to 687.9 ps
==============================  ===================  ===================

Verdicts
========

The timing round, the threshold-voltage round, the block's sign-off and
the own checks were running when this record was written.


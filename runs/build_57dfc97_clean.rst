======================================
Clean build of commit 57dfc97
======================================

A clean clone of commit 57dfc97, with an empty ``build/``, ran ``make -k
-j3 signoff`` from 01:12 to 06:24 on 15 cores; make ended with
status 2 on the block's sign-off (record), the clock check and the hold
buffer count, at the Makefile's thread
counts. It is the first clean build with the block's pins ordered by name
(``runs/pin_order.rst``) and the threshold-voltage round's slower launch
clocks (``runs/eco_vt_hold.rst``).

Verdicts
========

.. code-block:: text

   ofw_tile   SIGNOFF PASS ofw_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   ofw_tile   --release: SIGNOFF PASS ofw_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   ofw_top    SIGNOFF FAIL ofw_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

   FAIL  record       15 of 16 items passed, 0 s
           fail cell_area_um2: 5943.8, recorded as 5807 (within 116)

   ofw_top    --record: SIGNOFF PASS ofw_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The block failed only the record check: ``runs/signoff.csv`` held the
figures of an older block, with 136.8 um2 less cell area. Every other
check passed, slack among them: setup +24.7 ps at SS, hold +3.1 ps at FF.
``signoff run signoff/ofw_top.toml --record`` on the same database, in a
second checkout of commit 57dfc97 that reads this build's folder (``--out
build/signoff_record_top``, six jobs, beside the plain run), passed the
other 29 checks and wrote the figures that ``runs/signoff.csv`` now
holds. The tile's ``--release`` run (``--out build/signoff_release_tile``,
four jobs) passed with the lock compared. The block's ``--release`` run
was not made.

Block figures from sign-off's report: cell area 5,943.8 um2, wire
695,558 um, power 168.14 mW on the workload, static drop 1.13%, port skew
35.2 ps, core_clk latency 599.4 ps at SS, no DRC marker.

Stage times
===========

==============================  ========  =======  ==============================================
stage                           ended     minutes  note
==============================  ========  =======  ==============================================
tile to GDS and views           01:34     22
tile, sign-off                  01:47     13       SIGNOFF PASS, 28 checks, beside the block
block, synthesis                01:35     1
block, floorplan                01:36     1
block, placement                01:45     9
block, clock tree               01:48     3        +0.8 ps SS, +19.1 ps FF; 4,374 hold buffers
block, global route             01:58     10       no overflow; 4,880 hold buffers
block, detailed route           03:00     62
block, final report and GDS     03:05     5        setup -11.7 ps SS, hold +6.0 ps FF
ECO, edits and full route       03:59     54       656 hold and slew buffers, 94 resized; no
                                                   violation left
ECO, timing round               04:57     58       repaired +10.7 ps SS, +8.2 ps FF; routed
                                                   -21.0 ps SS, -13.8 ps FF
ECO, threshold-voltage round    05:01     4        66 swaps; +29.0 ps SS, +3.1 ps FF
ECO, report and GDS             05:07     6        5,561 hold buffers
block, sign-off                 05:58     51       SIGNOFF FAIL: record alone; beside the record
                                                   run and the own checks
own checks                      06:24     26       see below
==============================  ========  =======  ==============================================

The clock tree and global route stages gave the same figures as the
earlier clone of commit 2df0198 built through global route
(``runs/pin_order.rst``): a clone now builds the same block.

Own checks
==========

=====================================  ======  ====================================================
check                                  result  figures
=====================================  ======  ====================================================
floorplan and placement, final         pass    tile 57,279 and block 165,747 instances
clock tree (``top-check-clock``)       fail    SS: u_sram4 -77.9 ps and u_sram6 -78.0 ps from
                                               the mean (-60 to +10); all else met. TT: pass
hold buffers (``top-check-holds``)     fail    5,561; 3,797 not needed by the present clocks
                                               with 8 ps kept at FF (estimate)
SLVT share                             pass    tile 17.82%, hub 19.41%
hub latency                            pass    14 cycles, limit 14
scan shift                             pass    tile and block
flat timing                            pass    setup +19.2 ps SS, hold +3.1 ps FF, func and
                                               shift
hand-off views and checks              pass    Liberty within 0.30 ps (block) and 0.28 ps
                                               (tile); integration check pass
four-state reset run                   pass
every bad input                        fail    as each must (29 cases)
=====================================  ======  ====================================================

The clock tree check passed the rest at SS: hub mean 599.4 ps, hub
registers from 547.2 to 670.0 ps (spread 122.8 ps, none more than 100 ps
from the mean), the 129 port registers within +35.2 ps, the tiles from
-41.6 to +19.1 ps of the mean, the other SRAMs from -44.7 to +9.9 ps,
core_clk slew 55.9 ps at SS and 53.1 ps at TT, fab_clk 40.1 and 32.0 ps.

Causes of what is missed
========================

**u_sram4 and u_sram6 early.** The ECO put them at -37.9 and -51.3 ps from
the mean on its placement estimates (``FLW-0991``); the extracted final
block has them 26 to 40 ps earlier. The timing round moves a late SRAM into
its window, not an early one, and the threshold-voltage round has no SRAM
rule. This is the same estimate-against-route gap as u_sram7 and u_sram8
on the clean build of commit 9cb725b (``runs/eco_vt_hold.rst``).

**Hold buffers.** 5,561, of which 4,880 came from the global route's
repair; the census estimates 3,797 not needed by the final clocks with
8 ps kept at FF. The flow does not take buffers out.

**The timing round's route.** Its repair read +10.7 ps at SS and +8.2 ps
at FF on the extracted block; the route after it read -21.0 and -13.8 ps.
The threshold-voltage round then mended both without routing (+29.0 and
+3.1 ps), 66 swaps. The launch-side rule of commit 57dfc97 made 36 of those swaps, clock
buffers to RVT.

Picture: ``runs/ofw_top_57dfc97_final.png`` (``make top-image`` on this
build).

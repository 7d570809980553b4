======================================
Clean build of commit 9cb725b
======================================

A clean clone of commit 9cb725b, with an empty ``build/``, ran ``make -k
-j3 signoff`` from 19:17 to 00:19 on 15 cores, at the Makefile's thread
counts. It was to make the block of commit 9fef31f, whose ECO stage it
carries, the release's. It did not: the tile passed sign-off, the block
failed it on hold at FF, and three Clocking targets and the hold buffer
target were missed. Release 1.0 stays commit fd1dc35.

Verdicts
========

.. code-block:: text

   ofw_tile   SIGNOFF PASS ofw_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   ofw_tile   --release: SIGNOFF PASS ofw_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   ofw_top    SIGNOFF FAIL ofw_top (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, faults

   FAIL  slack        40 of 42 items passed, 86 s
           fail hold/func/FF: -0.015313 ns (at least 0), u_intake/high_half[28]$_DFF_P_/QN to u_sram1/u_mem/wd_in[92]; 45 of 20058 endpoints miss, by 0.236 ns in all
   FAIL  record       13 of 16 items passed, 0 s
           fail cell_area_um2: 5983.2, recorded as 5807 (within 116)
           fail setup_slack_ns: 0.002332, recorded as 0.027631 (within 0.02)
           fail wire_length_um: 7.0133e+05, recorded as 6.855e+05 (within 1.37e+04)

The clone's folder had no lock to compare at first, so the tile's plain run
left ``lock`` out; the tile's ``--release`` run (``--out
build/signoff_release_tile``, three jobs, 20:29 to 20:56) had it and passed
all 28. The tile's figures equal those of every earlier build: setup
+34.57 ps at SS, hold +19.19 ps at FF, 103,314 um of wire.

Stage times
===========

==============================  ========  =======  ==============================================
stage                           ended     minutes  note
==============================  ========  =======  ==============================================
tile to GDS and views           19:50     33
tile, sign-off                  20:08     18       SIGNOFF PASS, beside the block
block, synthesis                19:52     2
block, floorplan                19:54     2
block, placement                20:04     10
block, clock tree               20:09     4        4,605 hold buffers
block, global route             20:19     11       no overflow; setup +25.2 ps SS, hold +14.7
                                                   ps FF; 5,279 hold buffers
block, detailed route           21:17     58       no violation left
block, final report and GDS     21:23     6        setup +29.9 ps SS, hold -7.4 ps FF
ECO, edits and full route       22:30     67       801 hold and slew buffers; no violation left
ECO, timing round               23:21     51       repaired +13.7 ps SS, +8.2 ps FF; routed
                                                   +5.5 ps SS, -15.3 ps FF
ECO, threshold-voltage round    23:25     4        101 swaps; +3.8 ps SS, -15.3 ps FF
ECO, report and GDS             23:29     4        6,113 hold buffers
block, sign-off                 00:01     32       SIGNOFF FAIL: slack, record
own checks                      00:19              see below
==============================  ========  =======  ==============================================

Own checks
==========

=====================================  ======  ====================================================
check                                  result  figures
=====================================  ======  ====================================================
floorplan and placement, final         pass    tile 57,279 and block 165,948 instances
clock tree (``top-check-clock``)       fail    SS: u_sram7 -71.4 ps and u_sram8 -67.4 ps from
                                               the mean (-60 to +10); core_clk slew 74.2 ps at
                                               u_vote/u_buffer/g_slot[0].g_column[12].u_gate/
                                               u_icg/CLK (70). TT: the same pin 70.3 ps, 4 pins
                                               over 60
hold buffers (``top-check-holds``)     fail    6,113; 4,082 not needed by the present clocks
                                               with 8 ps kept at FF (estimate)
SLVT share                             pass    tile 17.82%, hub 19.34%
hub latency                            pass    14 cycles, limit 14
scan shift                             pass    tile and block
flat timing                            fail    hold -15.3 ps at FF in func and shift, the
                                               same path as sign-off's
hand-off views and checks              pass    Liberty within 2.58 ps (block) and 0.28 ps (tile)
four-state reset run                   pass
every bad input                        fail    as each must
=====================================  ======  ====================================================

The clock tree check passed the rest: hub mean 575.8 ps at SS, hub
registers from 506.1 to 636.9 ps (spread 130.9 ps), the 129 port registers
within +40.4 ps, the tiles from -46.5 to +14.3 ps of the mean, the other
SRAMs from -43.7 to +2.5 ps, fab_clk slew 39.9 ps at SS and 36.1 ps at TT.

Causes
======

**Another block from the same files.** The pin script placed the bus bits
in an order that follows the ports' addresses in memory, which differ
between clones (``runs/pin_order.rst``). This clone's pins, and so its
placement, tree and routes, are not those of the build of commit 9fef31f:

========================================  ======================  ======================
figure                                    build of 9fef31f        clean build, 9cb725b
========================================  ======================  ======================
tree stage hold buffers                   3,906                   4,605
global route hold buffers                 4,311                   5,279
ECO hold and slew buffers                 408                     801
timing round, routed, SS / FF             +32.4 / +4.4 ps         +5.5 / -15.3 ps
final hold buffers                        4,731                   6,113
sign-off                                  PASS, 30 checks         FAIL: slack, record
========================================  ======================  ======================

**Hold at the SRAMs' write data.** All five reported paths start at
u_intake's ``high_half`` registers and end at ``wd_in`` of u_sram1 to
u_sram4. Those registers are the hub's earliest: u_intake/high_half[57]
at 506.1 ps, 69.8 ps before the mean, while u_sram1 to u_sram4 are clocked
from -5.9 to +2.5 ps of it. The timing round repaired hold to +8.2 ps at
FF on the placement's estimate of its new wires, and its route read
-15.3 ps; the threshold-voltage round that follows swaps cells for setup
only, and no stage repairs hold after the last route. u_intake's two clock
gates are the weakness that the block of commit 9fef31f already showed
(``runs/build_9fef31f.rst``): the tree stage roots their trees at the hub's
left edge, 40 um from the gates, and the ECO mends the feed with
repeaters. Here the timing round also sized the high gate to ICGx2 for its
127 ps output slew, which makes its registers earlier still.

**SRAM clocks and one clock gate's slew.** The ECO put u_sram7 and u_sram8
at -42.3 and -36.8 ps from the mean (``FLW-0991``), and the final block has
them at -71.4 and -67.4 ps; the slew at the u_vote gate's clock pin is over
the limit on the final block. Which later step moved them (the timing
round's slew repair or the threshold-voltage round's swaps of clock
buffers to SLVT) was not traced.

What follows
============

The pin order is fixed after this build, and two clones then placed the
block alike (``runs/pin_order.rst``). That makes builds repeat; it does not
make the flow hold on another placement. The misses above point at the
tree stage's handling of u_intake's gates, and at a hold repair after the
last route, which the flow lacks. Neither was changed in this session, and
no clean build of the flow after the pin fix has run.

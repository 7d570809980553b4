=========================================
Block from the tree stage, commit 844ccd9
=========================================

Commit 844ccd9 mends three causes found on the block of commit a02e5cf
(``runs/build_a02e5cf.rst``):

* **Clock gates away from their registers.** The release build's tree
  stage moved 113 of the hub's 115 clock gates (from ``3_place.odb`` to
  ``4_cts.odb``), the tails' gates to within 7 um of their registers'
  centre; the build of commit
  a02e5cf moved none, and left the tails' gates 100 to 120 um from their
  trees. The one difference found between the two stages' logs is that the
  tree builder now starts from the foot buffer's net (``Net "core_clk" has
  1 sinks. Skipping...``); which step of the builder had moved the gates
  was not found. The tree stage now moves each gate more than 10 um from
  its registers' centre onto the register nearest that centre before the
  tree is built (``cts_setup.tcl``, FLW-0969); legalization puts it
  beside, and the stage's repair buffers the longer enable.
* **Tile clock pins passed over.** The tree stage's tile rule measured
  each tile's clock pin after buffering the one before it, and an edited
  net reads no wire until the next estimate, so u_tile5 to u_tile7 read
  low and kept 157 to 169 ps. All pins are now measured first, and each
  buffer goes halfway along its pin's wire, off the macros
  (``cts_repair.tcl``, FLW-0964).
* **SRAM clock buffers moved by the timing round.** The timing round freed
  every resized cell for legalization, with a site of padding on each
  side. The SLVT copies of u_sram4's clock buffers, which have the width of
  the LVT ones, moved 12 and 26 um; u_sram4's clock came 6 ps later at FF
  than the round had timed it, and hold at its inputs read -21.7 ps after
  the route. A cell swapped to a master of its own width now keeps its
  place (``eco_timing.tcl``, FLW-0976).

This is not a clean build. It ran in the folder of the build of commit
a02e5cf, whose tile, block synthesis, floorplan and placement are the same
files (their stages' inputs did not change); the block was laid out again
from its tree stage.

Stage times
-----------

``make top-cts`` ran twice, at 05:08 and 05:13, the first time without the
tile rule's fix. ``make -k -j3 signoff`` then ran from 05:17 at commit
844ccd9: the block from its global route, the tile's sign-off beside it,
the block's sign-off and the own checks, at the thread counts of the
release build.

==============================  ========  =======  ==============================================
stage                           ended     minutes  note
==============================  ========  =======  ==============================================
block, clock tree               05:17     4        81 clock gates moved; 3,906 hold buffers
block, global route             05:27     10       no overflow; setup +7.1 ps SS, hold +20.0 ps
                                                   FF, 4,311 hold buffers
tile, sign-off                  05:35     18       SIGNOFF PASS, 28 checks, beside the block
block, detailed route           06:31     64       no violation left
block, final report and GDS     06:39     8        setup +16.2 ps SS, hold -2.1 ps FF
ECO, full route                 07:47     67       no violation left
ECO, violations left            07:47     1        none
ECO, timing round               09:07     80       routed: setup +5.4 ps SS, hold +8.1 ps FF
ECO, threshold-voltage round    09:09     2        no path under 3 ps; one port register sped
ECO, report and GDS             09:15     6
block, sign-off                 10:03     48       SIGNOFF FAIL: clocks, record; DRC passes
==============================  ========  =======  ==============================================

The tree stage and the global route on the same placement, against the
build of commit a02e5cf:

=====================================  ====================  ====================
figure                                 a02e5cf               844ccd9
=====================================  ====================  ====================
clock gates moved in the tree stage    0                     81
tile clock pins, tree stage, worst     118.9 ps (u_tile6)    51.8 ps (u_tile1)
slew at SS
hold buffers, tree stage               4,525                 3,906
global route, setup / hold             +16.1 / +19.9 ps      +7.1 / +20.0 ps
hold buffers, global route             5,039                 4,311
hub registers at SS, global route      614.8 to 730.3 ps     568.5 to 730.3 ps
tile clock pins, global route, worst   116.0 ps (u_tile6)    53.3 ps (u_tile1)
slew at SS
routed, setup SS / hold FF             +32.8 / -6.3 ps       +16.2 / -2.1 ps
hub registers at SS, routed            571.9 to 687.9 ps     522.4 to 677.0 ps
                                       (mean 615.1)          (mean 580.6)
=====================================  ====================  ====================

The ECO and the timing round
============================

After the ECO's full route the timing round read hold short by 2.3 ps at
FF (-22.5 ps on the build of commit a02e5cf), swapped no SRAM clock buffer
(every SRAM stood less than 6 ps behind the mean), and kept six resized
cells in place. Its routed result held the repair:

.. code-block:: text

   [INFO FLW-0970] extracted: fast setup 164.8 ps, hold -2.3 ps
   [INFO FLW-0970] repaired: slow setup 18.0 ps, hold 31.7 ps
   [INFO FLW-0970] repaired: fast setup 196.3 ps, hold 8.4 ps
   [INFO FLW-0976] 23 new cells, 30 resized, 6 of them in place
   [INFO FLW-0970] routed: slow setup 5.4 ps, hold 38.1 ps
   [INFO FLW-0970] routed: fast setup 170.5 ps, hold 8.1 ps

The padding that the round sets on the cells it frees did not reach 19 of
them: ``set_placement_padding`` names cells through the timing graph,
which does not find names with escaped brackets (STA-0349 for
``u_cur_row/g_group\\[0\\].u_gate/u_icg`` and 18 more). Those cells were
legalized without padding; the route left no violation.

Clock tree on the final block
=============================

``make top-check-clock`` on the final database and its SPEF:

.. code-block:: text

   check_clock_tree: FAIL 4 clock nets have no parasitics in build/ofw_top/results/asap7/ofw_top/eco/6_final.spef, for example clkbuf_leaf_45_clknet_foot_core_clk_regs/Y
   check_clock_tree: ok mean arrival of 7825 hub registers 543.2 ps (late 580.3 ps), at most 750 ps
   check_clock_tree: ok hub registers from 489.5 ps (u_ref_window/g_staging[0].row[214]$_DFF_P_/CLK) to 625.0 ps (u_reduce/result_dx[3]$_DFF_P_/CLK), spread 135.4 ps, 0 more than 100 ps from the mean, worst u_reduce/result_dx[3]$_DFF_P_/CLK at +81.8 ps
   check_clock_tree: FAIL 129 port registers (83 on inputs, 47 on outputs), 1 more than 50 ps from the mean, worst u_core_cross/queue_write[1]$_SDFF_PN0_/CLK (output) at +55.9 ps
   check_clock_tree: ok u_tile0/core_clk 271.8 ps and 216.1 ps inside, registers at -55.3 ps from the mean, within 60 ps
   check_clock_tree: ok u_sram3/u_mem/clk 490.0 ps, -53.2 ps from the mean, from -60 to +10 ps
   check_clock_tree: FAIL core_clk slew at 11988 clock network pins: worst 87.9 ps at clkbuf_0_u_intake/low_clk/A, at most 70 ps
   check_clock_tree: ok fab_clk slew at 642 clock network pins: worst 44.7 ps at clkbuf_top_fab_clk/A, at most 70 ps
   check_clock_tree: FAIL core_clk slew at 11988 clock network pins: worst 74.9 ps at u_vote/vec_sad[1]$_SDFF_PN0_/CLK, 44 over 60 ps

(the SS lines, then the TT line; the other tiles and SRAMs pass, u_tile2
to u_tile7 within 20 ps of the mean and u_tile1 at -34.2 ps, the SRAMs from
-53.2 to -19.6 ps). Against the release's block and the build of commit a02e5cf:

================================================  ========================  ========================  ========================
Clocking target                                   release, fd1dc35          a02e5cf                   844ccd9
================================================  ========================  ========================  ========================
hub registers within 100 ps of the mean, spread   pass (144.4 ps)           fail (183.6 ps)           pass (135.4 ps)
port registers within 50 ps                       pass (+44.3 ps)           pass (+44.4 ps)           fail (+55.9 ps)
tile registers within 60 ps                       fail (u_tile5 +65.1,      fail (u_tile6 +63.0)      pass (u_tile0 -55.3)
                                                  u_tile6 +63.6)
SRAM clocks from -60 to +10 ps                    pass                      fail (+43.1, +47.0)       pass
core_clk slew, SS (70 ps)                         fail (82.2 ps)            fail (123.4 ps)           fail (87.9 ps)
core_clk slew, TT (60 ps)                         fail (79.7 ps, 2 over)    fail (96.1 ps, 3 over)    fail (74.9 ps, 44 over)
fab_clk slew, SS / TT                             fail (153.7 / 111.6)      pass (53.9 / 34.2)        pass (44.7 / 40.9)
clock nets with parasitics                        pass                      pass                      fail (4 without)
hold buffers (under 2,000)                        4,288                     5,745                     4,669
================================================  ========================  ========================  ========================

The clock gates, the tile rule and the timing round's fix did what they
were for: the tails' gates stand beside their trees, every tile and SRAM is
in its window, and the hub's spread is back within the target. Three new
causes show on this block:

* **The ECO's port rule loads one leaf with 53 registers.** The rule gives
  port registers more than 35 ps from the mean, and other hub registers
  more than 90 ps from it, a leaf of their own per clock gate and 20 um
  square. On this tree three squares held 55, 53 and 43 registers, each put
  on one BUFx8 (``clkbuf_eco_port_1``, ``_5``, ``_9``). The timing round
  took them to BUFx16f and the threshold-voltage round one to SLVT, and
  the 44 register clock pins over 60 ps at TT, u_vote's among them, hang
  on those leaves. The release's ECO gave its port leaves 1 to 15
  registers. The rule needs a limit on a leaf's registers, splitting a
  square's group.
* **Leaves left without loads.** Where the port rule takes every register
  of a leaf, the leaf stays in the tree with no load and no wire, so the
  extraction has no parasitics for its net (four such nets). The ECO
  should delete a leaf that it empties.
* **u_intake's gates.** ``u_intake/u_low_gate`` and ``u_high_gate`` stand
  76 to 78 um from their trees' first buffers: the gate went onto the
  register nearest its registers' centre, and the tree builder put the
  tree's first buffer elsewhere. The timing round took each to ICGx2 at
  100 ps, and the route left 87.9 ps at SS. The move should aim at the
  tree's first buffer once the tree is built, or the gate's wire take a
  repeater.

The port register at +55.9 ps (``u_core_cross/queue_write[1]``) is the
one figure that sign-off's ``clocks`` check and this check share.

Hold buffers
============

``make top-check-holds`` counts 4,669 hold buffers on this block (target
under 2,000), and estimates that 2,780 of them are not needed by its
clocks with 8 ps kept at FF, so about 1,890 are.

Verdict
=======

.. code-block:: text

   FAIL  clocks       13 of 16 items passed, 568 s
           fail port_skew/func/SS/core_clk: 0.055908 ns (at most 0.05), u_core_cross/queue_write[1]$_SDFF_PN0_/CLK at 0.5991, mean 0.5432; 1 of 129 port registers over
           fail slew/func/TT: 74.857 ps (at most 60), u_vote/vec_sad[1]$_SDFF_PN0_/CLK; 44 of 8258 pins over
           fail slew/shift/TT: 74.857 ps (at most 60), u_vote/vec_sad[1]$_SDFF_PN0_/CLK; 44 of 8258 pins over
   FAIL  record       15 of 16 items passed, 0 s
           fail setup_slack_ns: 0.005986, recorded as 0.027631 (within 0.02)
   SIGNOFF FAIL ofw_top (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, faults

``slack`` passes all 42 items: setup +6.0 ps at SS and hold +8.1 ps at FF,
the SRAM inputs among them. DRC (2,884 s), LVS, routing, IR, equivalence,
gate-level simulation and mutants pass. Power at the workload is
167.49 mW and the cell area 5,853.5 um2. ``clocks`` fails on the two
causes above that the ECO's port rule made; ``record`` fails on setup,
22 ps below the recorded figure. The own checks after sign-off did not run,
since ``make`` stops the list at the failed sign-off; the clock tree check
and the hold count above were run by hand on the same database.

The release's block (commit fd1dc35) stays the signed-off one. This build
shows the gates' move, the tile rule and the timing round's fix working on
a routed, DRC-clean block; the next one needs the port rule to limit a
leaf's registers and to delete the leaves it empties, and u_intake's gates
beside their trees' first buffers.

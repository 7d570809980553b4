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
ECO, timing round               03:41     72       routed: setup -19.4 ps SS, hold -22.5 ps FF
ECO, threshold-voltage round    03:52     11       setup +13.4 ps SS, hold -21.7 ps FF
ECO, report and GDS             04:00     8
block, sign-off                 04:48     48       SIGNOFF FAIL: slack, record; DRC passes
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

The timing round and the threshold-voltage round
=================================================

The timing round found the SRAMs' clocks late and hold short at FF on the
extracted block, repaired both on estimated wires for what it changed, and
the route took the hold away again:

.. code-block:: text

   [INFO FLW-0970] extracted: fast setup 177.9 ps, hold -22.5 ps
   [INFO FLW-0975] u_sram3/u_mem clocked +63.2 ps from the mean: clkbuf_sram_3, clkbuf_sram_3_feed1 to SLVT
   [INFO FLW-0975] u_sram4/u_mem clocked +61.3 ps from the mean: clkbuf_sram_4, clkbuf_sram_4_feed1 to SLVT
   [INFO FLW-0970] repaired: fast setup 209.9 ps, hold 8.0 ps
   [INFO FLW-0970] routed: slow setup -19.4 ps, hold -0.4 ps
   [INFO FLW-0970] routed: fast setup 172.7 ps, hold -22.5 ps

The threshold-voltage round brought setup to +13.4 ps at SS and left hold
at -21.7 ps at FF. A timing session at FF on the final database and its
SPEF gives the worst paths:

.. code-block:: text

   u_sram4/u_mem/addr_in[1] (fakeram_256x128)  462.73  441.02  -21.71 (VIOLATED)
   u_sram7/u_mem/ce_in (fakeram_256x128)  438.96  417.56  -21.40 (VIOLATED)
   u_sram7/u_mem/addr_in[7] (fakeram_256x128)  438.96  418.24  -20.72 (VIOLATED)

The first launches from ``u_frame_store/sram_address[33]`` at 349.8 ps and
is captured at u_sram4's clock pin at 410.5 ps, against the SRAM model's
50 ps of hold; it already passes three hold buffers. The SRAMs' clocks sit
40 to 60 ps behind the hub's registers that drive them, and the round
times its own feed buffers on estimated wires, which read them early (the
ECO stage keeps 20 ps of hold margin for that reason, the timing round 8).
The tree stage of this build put u_sram3 and u_sram4 on a branch 95 to
101 um away, at an estimate of about 615 ps against the registers' 643 ps.

Own checks
==========

The clock tree check on the final block (``make top-check-clock``):

.. code-block:: text

   check_clock_tree: ok mean arrival of 7825 hub registers 577.4 ps (late 616.9 ps), at most 750 ps
   check_clock_tree: FAIL hub registers from 476.1 ps (u_ref_window/g_tails.jit_tail[130]$_DFF_P_/CLK) to 659.7 ps (...), spread 183.6 ps, 3 more than 100 ps from the mean
   check_clock_tree: ok 129 port registers (83 on inputs, 47 on outputs), 0 more than 50 ps from the mean, worst u_intake/low_half[7]$_DFF_P_/CLK (output) at +44.4 ps
   check_clock_tree: FAIL u_tile6/core_clk 424.3 ps and 216.1 ps inside, registers at +63.0 ps from the mean, within 60 ps
   check_clock_tree: FAIL u_sram3/u_mem/clk 620.5 ps, +43.1 ps from the mean, from -60 to +10 ps
   check_clock_tree: FAIL u_sram4/u_mem/clk 624.4 ps, +47.0 ps from the mean, from -60 to +10 ps
   check_clock_tree: FAIL core_clk slew at 12007 clock network pins: worst 123.4 ps at clkbuf_0_u_ref_window/g_tails.staging_tail_clk/A, at most 70 ps
   check_clock_tree: ok fab_clk slew at 650 clock network pins: worst 53.9 ps at clkbuf_0_u_regfile/snapshot_clk/A, at most 70 ps
   check_clock_tree: FAIL core_clk slew at 12007 clock network pins: worst 96.1 ps at clkbuf_0_u_ref_window/g_tails.staging_tail_clk/A, 3 over 60 ps
   check_clock_tree: ok fab_clk slew at 650 clock network pins: worst 34.2 ps at clkbuf_0_u_regfile/snapshot_clk/A, 0 over 60 ps

(one line shortened). The clock inputs are mended: core_clk's first buffer
reads 40.7 ps at SS and fab_clk's 35.9 ps, from 82.2 and 153.7 ps on the
release's block, and fab_clk passes at both corners. u_tile4 and u_tile7,
which the threshold-voltage round brought in with shared buffers, pass;
u_tile6 still misses by 3.0 ps. The new misses come from this build's
placement: the tails' clock gates 120 um from their trees
(``runs/top_clock_tree.rst``), whose registers are the early end of the
spread, and the late SRAM clocks above.

The other own checks on this block:

=====================================  ======  ====================================================
check                                  result  figures
=====================================  ======  ====================================================
block floorplan and placement, final   pass    166,128 instances with their supplies
hold buffers (``top-check-holds``)     fail    5,745, target under 2,000 (4,288 on the release's)
SLVT share                             pass    hub 19.35%, tile 17.82% (limit 28%)
hub latency                            pass    14 cycles, limit 14
scan shift                             pass    tile and block
flat timing                            fail    setup -14.4 ps SS (``pix_valid`` to
                                               ``u_intake/column[1]``), hold -21.4 ps FF
                                               (``u_frame_store/sram_ce[7]`` to u_sram7)
four-state reset run                   pass
hand-off views and checks              not     stopped at 04:49 with the command, not read
                                       read
=====================================  ======  ====================================================

Each bad input that had run by 04:49 failed, as it must.

Verdict
=======

The block's sign-off failed ``slack`` four minutes in, on the hold at FF
above:

.. code-block:: text

   FAIL  slack        38 of 42 items passed, 238 s

It passed ``lock``, ``placement``, ``size``, ``design``, ``structure``,
``grid``, ``equiv``, ``crossings``, ``parasitics``, ``electrical``,
``corners``, ``exceptions``, ``constrained``, ``clocks`` (16 of 16),
``sdc``, ``lvs``, ``coverage``, ``bench``, ``macros``, ``power``, ``rtl``,
``ir``, ``routing``, ``gatesim``, ``mutants``, ``drc`` (2,568 s) and
``goals``, and failed ``record`` on two figures that differ from the
recorded release's:

.. code-block:: text

   FAIL  record       14 of 16 items passed, 0 s
           fail cell_area_um2: 5935.7, recorded as 5807 (within 116)
           fail hold_slack_ns: -0.021714, recorded as 0.0016 (within 0.02)
   SIGNOFF FAIL ofw_top (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, faults

Its figures: setup +18.7 ps at SS, hold -21.7 ps at FF, port skew 44.4 ps,
power 167.81 mW at the workload, IR drop 1.01%, cell area 5,935.7 um2, no
DRC or router violation. The slack check's line for the hold miss:

.. code-block:: text

   fail hold/shift/FF: -0.021714 ns (at least 0), u_frame_store/sram_address[33]$_DFF_P_/QN to u_sram4/u_mem/addr_in[1]; 151 of 20058 endpoints miss, by 0.858 ns in all

The hand-off views and their checks were still running at 04:49, when the
command was stopped to free the machine; they were not read.

The release's block (commit fd1dc35) stays the signed-off one, and the
README's figures stay those of its build. What this build shows: rows at
the pin channel's foot with buffers fixed there route with no violation,
pass sign-off's placement, grid, LVS, routing and DRC checks, and mend both
clock inputs. The next build needs the clock gates beside their trees and the
SRAMs' feeds timed on routed wires, or a larger hold margin in the timing
round, before it can sign off.

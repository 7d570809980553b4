========================================
Block from the ECO stage, commit 9fef31f
========================================

Commit 9fef31f changes the ECO stage (``flow/ofw_top/eco.tcl``) at the
causes that the block of commit 844ccd9 showed (``runs/build_844ccd9.rst``):

* **Port registers counted as sign-off counts them.** The port rule took
  the functional ports only and left out the scan ports, so it saw 121
  port registers where sign-off holds 129. The eight it missed include the
  chain-end registers, and ``u_core_cross/queue_write[1]``, which drives
  ``scan_out[1]``, stood 65 ps after the mean before the ECO and 55.9 ps
  after it at sign-off. The rule now takes every port but the clocks, the
  resets and test_mode and scan_en, which the functional mode holds at 0.
* **At most 16 registers on a new leaf.** A group of one gate and one 20 um
  square that holds more is cut into equal parts along its longer side,
  each with a BUFx8 of its own. The three groups of 55, 53 and 43 became
  eleven leaves of 11 to 16 registers.
* **Emptied leaves removed.** A clock buffer that the move leaves without a
  load is removed with its net, and so on up the tree (FLW-0979; four
  leaves here, ``clkbuf_leaf_45``, ``_62``, ``_65`` and ``_66`` of
  ``clknet_foot_core_clk_regs``).
* **Clock gates' long outputs repeated.** The long-feed rule, which gives a
  clock buffer's far loads repeaters, takes a clock gate's output too:
  u_intake's two gates each got a BUFx16f on their 40 um wires.
* **Arrivals read after the repeaters' wires.** The macro and port rules
  read arrivals through the repeaters added before them, whose nets had
  no parasitics yet. They now read them after the placement's estimate of
  those nets, the extracted values kept for every other net.

This is not a clean build. It ran in the folder of the build of commit
844ccd9; the tile and the block up to its final report are that build's
files, whose stages' inputs did not change, and the block ran again from
its ECO stage at commit 9fef31f.

Stage times
-----------

``make top-eco`` ran from 14:53, the tile's sign-off beside it at four
jobs. The block's sign-off and the own checks then ran side by side.

==============================  ========  =======  ==============================================
stage                           ended     minutes  note
==============================  ========  =======  ==============================================
tile, sign-off                  15:37     35       SIGNOFF PASS, 28 checks, beside the ECO
ECO, edits and full route       15:54     61       408 hold and slew buffers; no violation left
ECO, violations left            15:55     1        none
ECO, timing round               16:59     64       routed: setup +32.4 ps SS, hold +4.4 ps FF
ECO, threshold-voltage round    17:02     3        no path under 3 ps, no swap
ECO, report and GDS             17:08     6
block, sign-off                 18:04     54       SIGNOFF PASS, 30 checks
==============================  ========  =======  ==============================================

The ECO's lines (``6_eco.log``):

.. code-block:: text

   [INFO FLW-0980] 1 repeaters on u_intake/high_clk feed 1 far loads
   [INFO FLW-0980] 1 repeaters on u_intake/low_clk feed 1 far loads
   [INFO FLW-0987] 129 port registers, mean core_clk arrival of 7825 hub registers 578.5 ps
   [INFO FLW-0990] u_tile0/core_clk clocked 50 ps ahead of the hub mean: 1 delay buffers ahead of clkbuf_u_tile0
   [INFO FLW-0990] u_tile2/core_clk clocked 63 ps ahead of the hub mean: 1 delay buffers ahead of clkbuf_eco_macro_1
   [INFO FLW-0986] clkbuf_eco_port_1 takes 16 registers to about -7 ps of the mean of 579 ps
   [WARNING FLW-0985] 1 registers near (125, 201) um keep their leaf: no branch of their gate within reach
   [INFO FLW-0979] clkbuf_leaf_62_clknet_foot_core_clk_regs removed with its net clknet_leaf_62_clknet_foot_core_clk_regs, which had no loads left
   [INFO FLW-0982] 408 hold and slew buffers
   [INFO FLW-0984] 0 violations after the ECO's route

(one of the eighteen FLW-0986 lines and one of the four FLW-0979 lines).
The timing round read the extracted block at -38.2 ps setup at SS and
-0.5 ps hold at FF, sized four clock drivers up (u_intake's high gate and
u_cur_row's first gate to ICGx2), split three slow branches, and routed to
+32.4 ps and +4.4 ps.

Clock tree on the final block
=============================

``make top-check-clock`` on the final database and its SPEF passes at SS
and at TT:

.. code-block:: text

   check_clock_tree: ok mean arrival of 7825 hub registers 542.5 ps (late 579.6 ps), at most 750 ps
   check_clock_tree: ok hub registers from 475.1 ps (u_intake/low_half[57]$_DFF_P_/CLK) to 624.5 ps (u_reduce/result_dx[3]$_DFF_P_/CLK), spread 149.4 ps, 0 more than 100 ps from the mean, worst u_reduce/result_dx[3]$_DFF_P_/CLK at +82.0 ps
   check_clock_tree: ok 129 port registers (83 on inputs, 47 on outputs), 0 more than 50 ps from the mean, worst u_vote/u_buffer/g_sad[8].entry[0]$_DFF_P_/CLK (output) at +39.1 ps
   check_clock_tree: ok u_tile1/core_clk 293.8 ps and 216.1 ps inside, registers at -32.6 ps from the mean, within 60 ps
   check_clock_tree: ok u_sram3/u_mem/clk 488.0 ps, -54.5 ps from the mean, from -60 to +10 ps
   check_clock_tree: ok core_clk slew at 12006 clock network pins: worst 57.8 ps at clkbuf_leaf_0_clknet_foot_core_clk/A, at most 70 ps
   check_clock_tree: ok fab_clk slew at 642 clock network pins: worst 44.6 ps at clkbuf_top_fab_clk/A, at most 70 ps
   check_clock_tree: PASS at slow
   check_clock_tree: ok core_clk slew at 12006 clock network pins: worst 52.6 ps at u_intake/beat_data[5]$_DFF_P_/CLK, 0 over 60 ps
   check_clock_tree: ok fab_clk slew at 642 clock network pins: worst 40.7 ps at clkbuf_top_fab_clk/A, 0 over 60 ps
   check_clock_tree: PASS at typical

(the other tiles lie from -32.1 to +15.1 ps of the mean, the other SRAMs
from -45.3 to -18.8 ps). Against the release's block and the build of
commit 844ccd9:

================================================  ========================  ========================  ========================
Clocking target                                   release, fd1dc35          844ccd9                   9fef31f
================================================  ========================  ========================  ========================
hub registers within 100 ps of the mean, spread   pass (144.4 ps)           pass (135.4 ps)           pass (149.4 ps)
port registers within 50 ps                       pass (+44.3 ps)           fail (+55.9 ps)           pass (+39.1 ps)
tile registers within 60 ps                       fail (u_tile5 +65.1,      pass (u_tile0 -55.3)      pass (u_tile1 -32.6)
                                                  u_tile6 +63.6)
SRAM clocks from -60 to +10 ps                    pass                      pass                      pass (-54.5 at worst)
core_clk slew, SS (70 ps)                         fail (82.2 ps)            fail (87.9 ps)            pass (57.8 ps)
core_clk slew, TT (60 ps)                         fail (79.7 ps, 2 over)    fail (74.9 ps, 44 over)   pass (52.6 ps)
fab_clk slew, SS / TT                             fail (153.7 / 111.6)      pass (44.7 / 40.9)        pass (44.6 / 40.7)
clock nets with parasitics                        pass                      fail (4 without)          pass
mean arrival at SS (750 ps)                       587.5 ps                  543.2 ps                  542.5 ps
hold buffers (under 2,000)                        4,288                     4,669                     4,731
================================================  ========================  ========================  ========================

The mean is the check's figure, in which the derates cancel (with the
late derate it reads 579.6 ps on this block). The insertion delay of the hub's registers at SS is therefore 475.1 to
624.5 ps, and the tile clock pins are reached at 293.8 to 341.6 ps.

One weakness stays in the ECO's feed rule: u_intake's high gate stands at
(193.6, 179.0) um and its tree's first buffer at (153.3, 180.1) um, but
the rule put the repeater at (193.6, 151.7) um, 27 um below the gate, so
that the gate drives 27 um of wire to a BUFx16f and the repeater 68 um
back. The timing round read 97.0 ps at SS at the repeater's input and took
the gate to ICGx2; the final block passes (57.8 ps is the worst tree pin).
The gate's place comes from the tree stage, which puts the gate at its
registers' centre and the tree builder its first buffer at the hub's left
edge; aiming the gate at that buffer is the fix at the cause, and needs
the block laid out again from its tree stage.

Hold buffers
============

``make top-check-holds`` counts 4,731 hold buffers on this block (target
under 2,000), and estimates that 2,896 of them are not needed by its
clocks with 8 ps kept at FF, so about 1,835 are. 1,988 of them reach a
data input and 2,209 a scan input, 573 of the latter where the capturing
register is clocked before the launching one.

Verdict
=======

.. code-block:: text

   PASS  slack        42 of 42 items passed, 255 s
   PASS  clocks       16 of 16 items passed, 758 s
   PASS  ir           2 of 2 items passed, 1277 s
   PASS  drc          3 of 3 items passed, 2624 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_frame_cycles=1644 synth_cells=30238 die_area_um2=1.3175e+05 core_area_um2=1.3157e+05 cell_area_um2=5858.9 wire_length_um=6.855e+05 power_mw=167.52 period_ns=1 setup_slack_ns=0.032411 hold_slack_ns=0.004413 timed_endpoints=40792 exceptions=16 excepted_endpoints=1120 max_delays_ns=1
   SIGNOFF PASS ofw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff run signoff/ofw_top.toml`` on this block passes every check
that applies. Setup is +32.4 ps at SS (``u_vote/vote_next[0]`` to
``u_vote/u_buffer/window[34]``), hold +4.4 ps at FF (``u_intake/high_half[48]``
into ``u_sram4``'s write data), the port registers lie within 39.1 ps of
the mean at SS, the worst register clock pin reads 52.6 ps at TT, the
static drop is 0.97% on VDD and 1.01% on VSS, LVS finds no open, short or
untapped well, and the workload's power is 167.52 mW. The tile's sign-off
in the same folder gives SIGNOFF PASS with its 28 checks (setup +34.6 ps,
hold +19.2 ps).

The own checks on the final layouts, then each on its bad input:

==============================  ======================================================
check                           result
==============================  ======================================================
``top-check-final``             floorplan PASS; placement PASS, 165,182 instances
``top-check-clock``             PASS at SS and TT (above)
``top-check-holds``             FAIL: 4,731 hold buffers, target under 2,000
``slvt-share``                  PASS: tile 17.82%, hub 19.83% (limit 28%)
``latency``                     worst 14 cycles at block (0, 11), limit 14
``scan-shift``                  SCAN SHIFT PASS, tile and block
``flat-timing``                 PASS: +32.4 ps setup at SS, +4.4 ps hold at FF
``four-state``                  FOUR STATE PASS
``handoff``, ``handoff-check``  views written; Liberty within 5 ps of sign-off
                                (largest 0.28 ps tile, 1.65 ps block); integration
                                PASS
bad inputs                      each of the 20 bad inputs fails as it should
==============================  ======================================================

Flat timing and sign-off agree on the block's worst paths: +32.4 ps setup
at SS and +4.4 ps hold at FF in both. The hub-to-tile hold at FF, which
passed by 0.1 ps on the release's block, is +46.6 ps here (into u_tile5).

What this build does not show
=============================

It is not a clean build from an empty folder: the stages before the ECO
are the files of the builds of commits a02e5cf and 844ccd9, made from the
same inputs. The flow repeats at a fixed thread count, which this build
does not prove. Hold buffers stay over their target.

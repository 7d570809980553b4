==============================
Clean build of commit 37d39e7
==============================

Commit 37d39e7 changed the hub's RTL: a wake clear sends the RECEIVED count
of its own write, and the intake and the fabric side take their reset at a
clock edge (``runs/reset_ports.rst``). No database of an earlier block was
at hand, so the block was laid out anew by the unchanged flow. The tile's
inputs did not change.

A clean clone of commit 6122f20, with an empty ``build/``, ran ``make -k
-j3 tile-views`` from 21:27 to 22:19 beside bench and mutant runs. The same
clone was then brought to commit 37d39e7 and ran ``make -k -j3 signoff``
from 00:46, at the Makefile's thread counts. The tile's stages were up to
date by content and were not run again. The clone was later brought to the
commits that change only documents, tests and checks, before the stages
that read them.

Verdicts
========

``make -k -j3 signoff`` at commit 37d39e7 (plain ``signoff run`` on each
level):

.. code-block:: text

   ofw_tile   SIGNOFF PASS ofw_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   ofw_top    SIGNOFF FAIL ofw_top (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, faults

The tile's figures are those recorded before (setup +34.6 ps at SS, hold
+19.2 ps at FF, cell area 3,349.2 um2), and its record check passed. The
block failed two checks:

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 416 s
           fail hold/func/FF: -0.00087 ns (at least 0), pix_data[15] to u_intake/beat_data[15]$_DFF_P_/D; 1 of 20082 endpoints miss, by 0.00087 ns in all
           fail hold/shift/FF: -0.00087 ns (at least 0), pix_data[15] to u_intake/beat_data[15]$_DFF_P_/D; 1 of 20082 endpoints miss, by 0.00087 ns in all
   FAIL  record       15 of 16 items passed, 0 s
           fail cell_area_um2: 6095.5, recorded as 5943.8 (within 119)

The record check compared with the figures of the block of commit 57dfc97.
The same folder, brought to commit b05703c, ran ``make -j3 top-eco`` (the
threshold-voltage round, the final report and the GDS again; the stages
before it were up to date by content), then ``signoff run
signoff/ofw_top.toml --record -j 8 --out build/signoff_record`` beside
``make -k -j2 own-checks``:

.. code-block:: text

   ofw_top    SIGNOFF PASS ofw_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: bench_frame_cycles=1644 synth_cells=30320 die_area_um2=1.3175e+05 core_area_um2=1.3157e+05 cell_area_um2=6095.5 wire_length_um=6.9801e+05 power_mw=168.3 period_ns=1 setup_slack_ns=0.027873 hold_slack_ns=0.003045 timed_endpoints=40840 exceptions=16 excepted_endpoints=1120 max_delays_ns=1

Its figures are those committed in ``runs/signoff.csv``. With that file
in place, both levels were then signed off again under the release bars,
side by side (``signoff run signoff/NAME.toml --release``, the block at 8
jobs with ``--out build/signoff_release_top``, the tile at 4 with
``--out build/signoff_release_tile``):

.. code-block:: text

   ofw_tile   SIGNOFF PASS ofw_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   ofw_top    SIGNOFF PASS ofw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The block's record check passed all 16 items against the committed
figures.

Picture: ``runs/ofw_top_37d39e7_final.png`` (``make top-image`` on the
block of commit b05703c).

Stage times
===========

==============================  ========  =======  ==============================================
stage                           ended     minutes  note
==============================  ========  =======  ==============================================
tile to GDS and views           22:19     52       beside bench and mutant runs
tile, sign-off                  01:12     26       SIGNOFF PASS, 28 checks, beside the block
block, synthesis                00:48     2
block, floorplan                00:51     3
block, placement                01:08     17       beside bench runs
block, clock tree               01:16     8        -2.4 ps SS, +19.6 ps FF; 6,077 hold buffers
block, global route             01:47     31       no overflow; +5.9 ps SS, +17.7 ps FF;
                                                   6,615 hold buffers; beside CI
block, detailed route           04:03     136      first pass 16,339 violations, 1 left
block, final report and GDS     04:14     11       setup -7.0 ps SS, hold +5.4 ps FF
ECO, edits and full route       07:32     152      0 violations; run again from its start
                                                   at 05:00, see below
ECO, routes of violations       07:32     0        0 violations
ECO, timing round               10:00     148      repair 11 minutes, full route 137 minutes,
                                                   0 violations
ECO, threshold-voltage round    10:02     2        19 swaps; hold -3.2 ps FF left
final report and GDS            10:10     8
block, sign-off                 11:12     62       SIGNOFF FAIL: slack (hold) and record
own checks on the block         11:24              see below
VT round again, b05703c         14:31     3        22 swaps; hold +3.0 ps FF
final report and GDS            14:39     8
block, sign-off ``--record``    16:21     93       SIGNOFF PASS; beside own checks and CI
sign-off ``--release``, both     17:35     73       SIGNOFF PASS, both levels
==============================  ========  =======  ==============================================

The clock tree stage reports core_clk at the 7,826 hub registers with a
mean of 653.8 ps at SS, from 608.3 to 767.9 ps, and the global route 671.3
ps, from 619.3 to 771.8 ps. The clean build of commit 57dfc97 had 4,374 and
4,880 hold buffers after the same two stages; this placement, from the new
netlist, buys 1,703 and 1,735 more. The cause has not been read from the
paths yet.

The detailed route began at 01:47. Its first pass left 16,339 violations,
2,208 after the first repair pass, 10 at the fifth and 1 at the end, which
the ECO stage's full route takes up. It took 136 minutes, against 62 for
commit 57dfc97. The 1,735 more hold buffers in the same outline are one
likely cause, which has not been checked on the congestion map. The final
report gives setup -7.0 ps (TNS -12.7 ps) at SS and hold +5.4 ps at FF on
estimated parasitics, clock slew at the registers up to 102.1 ps, and
core_clk at the hub registers with a mean of 636.8 ps, from 591.2 to
754.6 ps, before the ECO stage (the block of commit 57dfc97: -11.7 ps and
+6.0 ps at the same point). The ECO stage began at 04:14 and was stopped
with the machine's session before it ended. The same folder ran ``make -k
-j3 signoff`` again from 05:00: the stages before the ECO were up to date
by content, the tile's sign-off ran again (SIGNOFF PASS, 28 checks) and the
ECO stage started from its first step.

ECO stage
=========

The ECO's edits found the hub's 7,826 registers at a mean of 625.4 ps,
gave the 129 port registers eleven leaves of their own and put delay
buffers ahead of u_tile0, u_tile1 and u_tile2 (90, 75 and 82 ps ahead of
the mean). Its full route took 152 minutes from the restart (first pass
16,352 violations, 2,383 after the first repair pass, none at the end).

The timing round extracted the routed block and read setup -38.4 ps at SS
and hold -9.0 ps at FF. Its repair (43 hold endpoints, 227 slew misses, 66
new cells and 32 resized) gave +8.9 ps at SS and +8.0 ps at FF on the
extracted values, and it then routed 42,290 nets again, whose first pass
left 16,498 violations, 2,444 after the first repair pass and none at the
end. On the new extraction it read +15.8 ps at SS and -1.8 ps at TT and
-12.5 ps at FF for hold. The threshold-voltage round then made 19 swaps
and left setup +27.9 ps at SS and hold -3.2 ps at FF, on two paths it
could not mend.

Sign-off read one of them: pix_data[15] to u_intake/beat_data[15] at
-0.87 ps at FF. The data side is an input buffer between two hold buffers,
all RVT already, and an input port has no launch clock to slow. The
capture side is two SLVT buffers behind u_intake's beat gate, and the
round's walk up the capture clock stopped at the gate. A session of the
final block at FF alone, with sign-off's reading of -0.87 ps, gave +2.9 ps
with the two LVT buffers that feed the gate in SLVT and +7.8 ps with the
gate in SLVT too; setup at SS stayed +27.9 ps. Commit b05703c lets the
round's capture walk pass clock gates and swap them.

Own checks on the block
=======================

``make -k -j2 own-checks`` on the block of commit b05703c (the first block
gave the same figures, but flat timing's hold at FF was +2.6 ps):

=========================  ======  ==================================================
check                      result  figure
=========================  ======  ==================================================
flat timing                pass    func setup +27.9 ps SS, hold +3.0 ps FF
clock tree, SS             miss    slew 74.9 ps at clkbuf_eco_timing_1/A (70); hub
                                   mean 611.2 ps, spread 108.6 ps, port registers
                                   within 43.6 ps, tiles -41.5 to +21.2 ps, SRAMs
                                   -59.6 to +8.6 ps
clock tree, TT             miss    slew 71.0 ps at the same pin (60)
hold buffers               miss    7,349 (under 2,000)
SLVT share                 pass    hub 19.30 %, tile 17.82 % (28 %)
hub latency                pass    14 cycles (14)
four-state run             pass
reset ports, routed        pass    81 ports, none reached from a reset pin
scan shift                 pass    9 chains of the block, the tile's chain
floorplan, placed cells    pass    both levels
hand-off                   pass    Liberty ports within 3.13 ps of sign-off,
                                   integration and GDS checks
=========================  ======  ==================================================

The Liberty check reads sign-off's reports; in ``own-checks`` it read
those of the first block's sign-off, left in ``build/signoff/ofw_top``,
and failed (pix_data hold at SS 18.39 ps apart, from the beat gate's
swaps). ``make handoff-check HANDOFF_TOP_SIGNOFF=build/signoff_record``
then passed, with the figure above.

The clock slew miss is on the net of clkbuf_leaf_73, which drives four
BUFx16f inputs after the timing round's slew repair split the loads of
clkbuf_eco_feed_9 onto clkbuf_eco_timing_1 and clkbuf_eco_timing_5 on the
same net. The repair reads the slew at the loads of the net it splits,
not at the net ahead of it. The driver in SLVT gives 72.7 ps at SS, still
over 70; the mend needs the timing round and a full route again, and has
not been made.

Hold buffers before the ECO
===========================

``scripts/hold_census.tcl`` on the routed block before the ECO
(``base/6_final.odb``, FF alone, 2 threads, by hand):

.. code-block:: text

   hold_census: 6615 hold buffers
   hold_census:  3569 reach a data input (D)
   hold_census:    1869 capture minus launch clock 20..40 ps
   hold_census:     586 clock groups u_ref_window/g_staging\[3\].u_gate/u_icg to u_ref_window/g_position\[3\].u_gate/u_icg
   hold_census:     585 clock groups u_ref_window/g_staging\[5\].u_gate/u_icg to u_ref_window/g_position\[5\].u_gate/u_icg
   hold_census:     334 clock groups u_vote/u_pending_gate/u_icg to u_vote/u_active_gate/u_icg
   hold_census:   114 reach a fakeram_256x128 input
   hold_census:   632 reach a fakeram_256x128 input, through a gate
   hold_census:  2300 reach a scan input (SI)
   hold_census: 3977 hold buffers not needed by the present clocks with 8 ps kept at FF (estimate)

(excerpt). Against the block of commit e0ec9fb (``runs/top_hold_buffers.rst``),
the data inputs take 1,700 more, nearly all on shifts between clock-gate
groups whose capture clock comes 20 to 40 ps after the launch clock: the
tree of this placement clocks u_ref_window's position groups 3 and 5, and
u_vote's active group, that much later than the groups that feed them. The
RTL change did not touch these units; the placement of the new netlist
did. The tree has not been changed for it.

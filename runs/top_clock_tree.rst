==========================
Top clock tree and hold
==========================

The block's last routed run (``top_route_dx20.rst``) bought 10,676 hold
buffers in the tree stage and 752 more after global routing. Nine in ten of
the chains that the tree stage added end on a scan input:

.. code-block:: text

   HOLDKIND SDFHx1/SI 9013
   HOLDKIND SDFHx1/D 177
   HOLDKIND INVx1/A 243
   HOLD buffers 9870

That count is of the top-level hold buffers of the tree stage's database,
each followed to the pin it feeds. The chains were stitched by location
after placement, so most scan inputs took their data from a flop on
another leaf of the tree, and the hub's registers spread widely:

.. code-block:: text

   GROUP none                             n   903 min  360.4 max  842.7 mean  689.3
   GROUP u_ref_window/u_store_gate/u_icg  n  1064 min  626.3 max  649.2 mean  634.7 clk 452.3
   GROUP u_intake/u_high_gate/u_icg       n    64 min  590.8 max  605.8 mean  600.1 clk 492.5
   GROUP u_frame_store/u_cur_gate/u_icg   n   128 min  713.2 max  720.8 mean  717.2 clk 575.4

(arrival at SS in ps, grouped by the clock gate in front of each register;
"none" holds the ungated registers and the tile and SRAM clock pins). The
tree builder hangs the clock gates on the tiles' macro tree and balances
each by its own gated tree, while the ungated registers take the register
tree. The register tree reached the SRAM address registers beside the SRAM
row's right end through a 150 um wire that the tree's repair had buffered
(``wire11121``), at 783 to 812 ps, against a mean of 663 ps. u_sram7 and
u_sram8 took their own buffers' input from a branch 200 um away.

Trials on the previous placement
================================

The changes were tried on the tree stage of that run's placement, in a
work folder of their own, with the tree stage's database before repair and
the hook scripts run against it.

=====================================================  ===========  =========  ========  ======  ========
trial                                                  register     setup WNS  hold WNS  hold    slew at
                                                       arrival, SS  at SS      at FF     bufs    regs, SS
=====================================================  ===========  =========  ========  ======  ========
as built (previous run)                                591..812     +13.9      +13.4     10,676  84.9
groups moved within 50 um, SRAM feed within 60 um,     625..871     -38.1      -12.1     2,516   92.9
chains by leaf
SRAM feed with a repeater every 60 um                  622..839     +60.4      +19.9     1,660   93.7
groups worst first, onto inner branches only, within   623..736     -0.0       +5.9      2,252   76.0
250 um with repeaters, clock buffers upsized
=====================================================  ===========  =========  ========  ======  ========

Stitching the chains by clock leaf after the tree cut the hold buffers by
four fifths in every trial. Without repeaters the SRAMs at the row's right
end could only reach late branches and were clocked up to 230 ps after the
registers, and their write data then needed hold buffers. Moving groups onto
the nets that feed the leaves, never onto a leaf itself, and the worst
groups first, brought the late address registers back to the mean. The
last trial is close to the flow as committed, which moves groups more than
20 ps from the mean (35 in the trial), lets a branch take four of them, and
splits a leaf of registers that is still slow after two upsizes. An earlier
split that also cut inner tree nodes moved whole subtrees and was dropped.

On the new placement
====================

The tree stage of ``top_route_quarter.rst``:

=====================================  ==================  ======  ========
                                       hub registers, SS   setup   hold
                                                           at SS   at FF
=====================================  ==================  ======  ========
tolerance 35 ps, three per branch      588..730 ps         +12.1   +19.6
tolerance 20 ps, four per branch,      588..755 ps         +18.8   +16.1
slow leaves split
=====================================  ==================  ======  ========

The second is the committed flow. Hold repair bought 3,661 buffers in the
tree stage and 545 more after global routing, 4,206 in all, against the
target of 2,000. Of the chains the tree stage added, 1,719 end on a scan
input, and 611 on a NAND gate in u_ref_window, whose window registers shift
from one clock gate's group into another's: the staging, position and
store groups lie 15 to 50 ps apart, and every shift between two of them is
a short path. Stitched by location, the chains had needed 9,013 buffers on
scan inputs alone.

Clock inputs from the channel's foot, commit a02e5cf
====================================================

Both clock pins sit at the foot of the 12 um pin channel between u_tile1
and u_tile2, and their wires climb 76 um to the band. The floorplan had cut
every row out of the channel, so the tree's first buffer stood at the
climb's top and the port's driver drove the whole climb. The clock tree
check on the release's block (clean build of commit fd1dc35):

.. code-block:: text

   check_clock_tree: FAIL core_clk slew at 12095 clock network pins: worst 82.2 ps at wire11273/A, at most 70 ps
   check_clock_tree: FAIL fab_clk slew at 642 clock network pins: worst 153.7 ps at clkbuf_0_fab_clk/A, at most 70 ps

fab_clk's tree started at two buffers 9 and 50 um beyond the climb's top
(``delaybuf_5_fab_clk`` and ``clkbuf_0_fab_clk``), so its pin drove about
125 um of wire. The ECO's earlier fix, a BUFx5 in place of the BUFx12f at
the climb's top, had cut the load by 2 fF and left 82.2 ps.

The fix puts a buffer where the climb starts:

* the pin channel keeps its four bottom rows (``flow/ofw_top/plan.tcl``,
  ``floorplan.tcl``); the tap cell's end caps close each of them, and the
  grid's M1 and M2 rails reach the M5 straps that cross the channel;
* after the pins are placed, each clock pin gets a ``BUFx12`` (LVT) on a
  foot row of its own, centred on the pin, fixed and marked do-not-touch so
  that the placer's buffer removal keeps it (``pins.tcl``):

  .. code-block:: text

     [INFO FLW-0999] core_clk: clkbuf_foot_core_clk at (170.100, 0.270) um
     [INFO FLW-0999] fab_clk: clkbuf_foot_fab_clk at (168.858, 0.540) um

* after global placement the foot rows become an exclusive region with the
  two buffers in it (``clock_foot.tcl``), so that the detailed placer moves
  the port buffers that the placer put at the pins up to the band, as
  before. A hard placement blockage there failed the placement check on the
  rows' end caps (DPL-0004, "Placed in rows check failed"), and the region
  present during global placement stopped the placer (GPL-0304, a region
  with no movable cell);
* in the tree stage, after the groups are balanced, a clock whose first
  buffers are not all at the climb's top gets a second ``BUFx12`` there
  (``cts_repair.tcl``):

  .. code-block:: text

     [INFO FLW-0999] core_clk: 1 first buffers up to 2.8 um from the climb's top
     [INFO FLW-0999] fab_clk: 2 first buffers up to 49.5 um from the climb's top

The ECO's BUFx5 rule went, since the pin no longer drives the climb.

On the placement of this floorplan, with the placement's wire estimate at
SS, the edges read 15.4 and 15.7 ps at the foot buffers' inputs, 46.1 ps at
core_clk's first buffer (137.0 ps on the release's placement) and 39.9 ps
at fab_clk's buffer at the climb's top, whose two loads read 26.0 and
21.5 ps.

On the final block of the build of commit a02e5cf (``runs/build_a02e5cf.rst``),
read from its SPEF in a timing session of each corner:

=======================================  ===================  ===================
clock edge, routed                       release, fd1dc35     a02e5cf
=======================================  ===================  ===================
core_clk's first buffer at the climb's   82.2 ps / not read    40.7 / 37.0 ps
top, SS / TT
fab_clk's first buffer(s), SS / TT       153.7 / 111.6 ps     35.9 / 32.1 ps (top
                                                              buffer), 28.7 /
                                                              23.9 ps beyond it
foot buffers' inputs, SS / TT            no foot buffer       15.4 / 10.3 ps and
                                                              15.7 / 10.5 ps
=======================================  ===================  ===================

The release's TT figure at core_clk's first buffer is not in its check's
output, which gives only the worst pin (``clkbuf_eco_timing_3/A``, 79.7 ps)
and the count over 60 ps (two). The clock tree check on that block passes
fab_clk's slew (53.9 ps at SS and 34.2 ps at TT at its worst pin, deeper in
its tree) and no longer finds the clock inputs among core_clk's worst; that
block has other misses, below.

Clock gates placed away from their trees
----------------------------------------

This build's placement put the clock gates of u_ref_window's staging and
just-in-time tails, each with a tree of 448 and 392 registers, at
(148.7, 142.8) and (147.5, 142.8) um, beside their enable logic, while the
tree builder put each tree's first buffer at the registers' centre, at
(218.6, 93.2) and (202.3, 95.3) um: each ICGx1 drove 120 um of wire. On the
release build the gates stood within 1 um of those buffers. The routed
block read, at the flow's report:

.. code-block:: text

   clkbuf_0_u_ref_window/g_tails.staging_tail_clk/A  320.00  376.46  -56.46 (VIOLATED)
   u_ref_window/g_tails.u_staging_gate/u_icg/GCLK  320.00  367.67  -47.67 (VIOLATED)

The timing round's slew rule took each gate up two sizes, to ICGx3, the
largest in its list, and left 161.2 and 129.2 ps at the buffers' inputs:

.. code-block:: text

   [INFO FLW-0972] u_ref_window/g_tails.u_jit_gate/u_icg up to ICGx3_ASAP7_75t_R: 129.2 ps at its loads, 120.8 ps at its output
   [INFO FLW-0972] u_ref_window/g_tails.u_staging_gate/u_icg up to ICGx3_ASAP7_75t_R: 161.2 ps at its loads, 143.1 ps at its output

The rule splits only a buffer's wire. The release build's tree stage had
moved 113 of the 115 gates (``3_place.odb`` to ``4_cts.odb``), the tails'
gates to within 7 um of their registers' centre, and the build of commit
a02e5cf moved none; which step of the tree builder had moved them was not
found, and the one difference seen in the two logs is that the builder now
starts from the foot buffer's net. Commit 844ccd9 moves each gate more than
10 um from its registers' centre onto the register nearest that centre
before the tree is built (81 gates on this placement). On its block the
tails' gates stand within 15 um of their trees' first buffers, and the
hub's spread is 135.4 ps with no register more than 100 ps from the mean;
u_intake's two gates still stand 76 to 78 um from theirs and read 87.9 ps
at SS (``runs/build_844ccd9.rst``).

The block of commit 9fef31f meets every Clocking target. Its ECO counts
the port registers as sign-off does (129, with the scan ports), gives no
new leaf more than 16 registers, removes the leaves it empties and repeats
clock gates' long outputs, u_intake's two among them. ``make
top-check-clock`` on its final layout passes at SS and TT: spread 149.4 ps,
port registers within 39.1 ps, tiles from -32.6 to +15.1 ps, SRAMs from
-54.5 to -18.8 ps, the worst tree pin 57.8 ps at SS and 52.6 ps at TT,
and sign-off's ``clocks`` passes its 16 items (``runs/build_9fef31f.rst``).
Hold buffers are 4,731 on that block.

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

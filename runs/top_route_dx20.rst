=========================
Top to GDS at NUM_DX = 20
=========================

Run on the flow of commit 77c5cc6 (the intake's beat gate on ``ready``),
eight threads, with the routed tile's views (hold margin 25 ps) and the
27 um lower channel. Synthesis, floorplan and placement took 10 minutes, the
tree 3, global route 11, detailed route 85 and the final report 6.

=======  ================  =============  ==========  ========  ========
stage    setup WNS at SS   hold at FF     clock slew  overflow  DRC
=======  ================  =============  ==========  ========  ========
cts      +13.9, TNS 0      +13.4          84.9 ps
grt      +10.0, TNS 0      +17.2          70.8 ps     0
route                                                           0
final    +35.8, TNS 0      -4.4, TNS -9.6 77.0 ps
=======  ================  =============  ==========  ========  ========

Clock slew is the worst at a register clock pin at SS. The tree stage added
10,676 hold buffers (the default share of 20% stopped at 8,406 in the run
before), mostly on scan inputs between registers on different leaves, where
the hub's registers spread over some 150 ps. Global route repair added 752
more. Detailed route went from 15,928 violations to 2,082, 1,501, 47 and 4,
then spent 40 short iterations on two M2 spacing markers before ending
with none.

The tree balances the hub registers to the tiles' insertion delay, as the
specification asks:

.. code-block:: text

   [INFO FLW-0973] cts: mean core_clk arrival at 7842 hub registers 635.3 ps
   [INFO FLW-0974] cts: u_tile1/core_clk arrival 328.6 ps, slew 47.0 ps
   [INFO FLW-0974] cts: u_tile6/core_clk arrival 379.8 ps, slew 18.9 ps
   [INFO FLW-0974] cts: u_sram1/u_mem/clk arrival 594.9 ps, slew 37.8 ps

With the tile's own insertion of about 240 ps at SS, the tiles' registers
sit within some 60 ps of the hub's. Flat timing of the routed levels
(``flat_timing.rst``) confirms every crossing: hub-to-tile setup is at least
68.3 ps at SS and tile-to-hub hold at least 25.7 ps at FF.

The beat gate
=============

The run before this one stopped its tree stage with u_intake's beat gate
enable 72 ps short after repair. The gate took ``pix_valid & ready``, and
``pix_valid`` comes from a port with a 500 ps budget, while the tree puts
clock gates on the macro tree, some 200 ps ahead of the registers. The gate
now follows ``ready`` alone, a register, and the beat register also loads
beats that are not taken. Its users read it only in the cycle after an
accepted beat, and the bench (sixteen runs), the four-state run and the
mutants pass on the new RTL. The tree stage then ended at +13.9 ps.

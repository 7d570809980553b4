=========================
Top to GDS at NUM_DX = 20
=========================

Run on the flow of commit 77c5cc6 (the intake's beat gate on ``ready``),
eight threads, with the routed tile's views (hold margin 25 ps) and the
27 um lower channel. Synthesis, floorplan and placement took 10 minutes, the
tree 3, global route 11, detailed route 85 and the final report 6.

=======  ================  ===============  ==========  ========  ===
stage    setup WNS at SS   hold at FF       clock slew  overflow  DRC
=======  ================  ===============  ==========  ========  ===
cts      +13.9, TNS 0      +13.4            84.9 ps
grt      +10.0, TNS 0      +17.2            70.8 ps     0
route                                                             0
final    +35.8, TNS 0      -4.4, TNS -9.6   77.0 ps
=======  ================  ===============  ==========  ========  ===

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
accepted beat, and the bench (twelve runs), the four-state run and the
mutants pass on the new RTL. The tree stage then ended at +13.9 ps.

Sign-off run
============

``signoff run signoff/ofw_top.toml`` on this database passed 21 checks,
DRC, gate-level simulation, mutants (93.3% and 90.0%), coverage (100% of
lines and branches), crossings, levels and the frame-time goal among them,
and failed eight:

.. code-block:: text

   FAIL  structure    9 unread inputs, 2 constant outputs not listed
   FAIL  electrical   slew: clkbuf_sram_8/A 0.4449 ns at SS (at most 0.32)
   FAIL  slack        hold/func/FF: -0.005067 ns, pix_data[17] to u_intake/beat_data[17]
   FAIL  equiv        8 of 3739 macro inputs differ: u_tile*/scan_in
   FAIL  lvs          1072 n-wells reach no tap: 38.07,275.67 um ...
   FAIL  clocks       port_skew 0.055 ns (at most 0.05); slew/TT 68.8 ps (at most 60)
   FAIL  ir           drop/VDD 1.97 %, drop/VSS 2.00 % (at most 1.5)
   FAIL  rtl          112 registers of u_ref_window.g_tails.staging_tail differ

The unread inputs (write data bits 24 to 31 and ``htrans[0]``) and the
constant outputs (read data bits 28 and 29) follow from the register map,
and are now listed with their reasons. The staging tail's words are renamed
by synthesis, which maps the array through its memory passes, and are now
listed as retimed. A check of those two items alone then passed structure,
and left rtl with the tiles' ``scan_in`` pins and one register,
``u_vote.u_rules.crossing[3]``, undecided because of them. The rest is
listed in ``signoff/pending``:

* The scan stitch puts each tile's chain after its hub flops, so the tile's
  ``scan_in`` pin no longer has the RTL's driver. The pin is read only while
  shifting, and the scan shift simulation passes every chain. Stitching the
  tile's chain ahead of the hub flops keeps the RTL's connection.
* u_sram7 and u_sram8 take their clock buffers' input from a branch about
  200 um away. The flow's selection weighs arrival against distance too
  lightly.
* ``pix_data[17]`` misses hold at FF by 5 ps into the beat register (three
  endpoints, 13.8 ps in all). The flow's own report read -4.4 ps.
* The five n-wells that the report names lie inside u_tile4, u_tile5 and
  u_tile7, and 1,072 is about the number of n-wells in eight tiles (137
  each). The check does not see the tiles' own taps through the macro. The
  tile's own run passes the same check on the same GDS.
* The drop peaks at (115.4, 79.9) um, in the lower hub channel above
  u_tile1, far from the M9 pins.
* Ten scan ports reach their chain's flop with no port buffer, because the
  stitch after placement connects them directly.

A second whole run with the configuration and the pending list in place
passed 22 checks. Every miss was open except ``electrical:port_buffers``,
which the first run's summary had not shown and which was listed after the
second run started. Run alone with its row, ``electrical`` is open.

An ECO (``make top-eco``, ``flow/ofw_top/eco.tcl``) for the clock edges and
the input hold was run once and stopped by hand: after its first two
routing passes 689 violations were left, 228 on M1 and 439 on M2 spacing
around the new and resized cells, which routing does not remove. Its
database is not used.

===============================================
Top placement and first global route, NUM_DX 20
===============================================

Run on commit a7136f7's flow with the hub RTL of e6faef1, NUM_DX = 20, the
tile as a macro whose views come from the placed tile (an estimate: the
placed tile's clock is ideal), eight threads.

Synthesis
=========

The hub came to 30,303 cells against the plan's 19,000 (design review R11).
The planned size in the limits is 38,000, twice the estimate, so the
synthesized netlist stays inside the size check's bar of 57,000. The
reference window is most of the difference.

================  ======  ====================================================
unit              cells   what the cells are
================  ======  ====================================================
u_ref_window      13,958  positions, staging, store and tails, 5,219 flops
u_vote            5,861   vector buffer 3,752, rules 891, vote 1,218
u_frame_store     4,324   SRAM pins, selects and the three read words
u_reduce          1,608   hub result registers and two compare rounds
u_core_cross      968     
u_regfile         797     
u_scheduler       639     
u_cur_row         525     
u_intake          509     
u_slot_ctrl       143     
total             30,303  with the clock gates and reset synchronizers
================  ======  ====================================================

Each window flop is a DFFHQN with an inverter on its output until the scan
swap, which roughly doubles the window's count against its flops. We leave
the planned size as it is, because it already allows for the hub as built.

Placement
=========

The outline is 340.524 x 361.80 um. The notch above y = 185.41 and right of
x = 170.262 holds no cell, pin or shape, and the widest channel between tiles
is 11.988 um (the project's floorplan check). The placement log gives 52%
utilization with the macros; the hub's own cells fill 20.5% of the rows. The
nine chains hold 8,254 scan flops, eight of 977 or 978 on core_clk and one of
431 on fab_clk, before the tiles' chains are threaded in. With the sign-off SDC of the functional mode (case analysis on
``test_mode`` and ``scan_en``), placement parasitics and SS, no path fails:

.. code-block:: text

   tns max 0.0
   wns max 0.0
   Startpoint: pix_valid (input port clocked by core_clk)
   Endpoint: u_intake/bank[1]$_SDFFE_PP0P_
                   28.3   slack (MET)

The flow's own report shows -1,372 ps, on scan-in paths only: the flow's SDC
leaves ``scan_en`` free so that shift paths get hold repair, and so it times
the 2 ns scan budget against the 1 ns clock. Hold was not judged (ideal
clocks), and the SRAM address pins already show 6.6 ps of hold shortfall at FF.

First global route
==================

The congestion map is ``ofw_top_congestion_grt.png``. M6 over the SRAM row,
counted from the route guides, stays within the plan's 60% of the usable
tracks, which is what design review R1 asked for:

=======  =====  ====  ================
SRAM     x      nets  of usable tracks
=======  =====  ====  ================
u_sram0  164.4  422   42.9%
u_sram1  183.1  474   48.2%
u_sram2  205.8  559   56.8%
u_sram3  224.6  542   55.1%
u_sram4  247.3  349   35.5%
u_sram5  266.0  303   30.8%
u_sram6  288.7  194   19.7%
u_sram7  307.4  203   20.6%
u_sram8  330.2  0     0.0%
=======  =====  ====  ================

Two global routes ran at NUM_DX 20. The first (38 minutes) converged to 0
overflows; its congestion map is ``ofw_top_congestion_grt.png``. The second
ran on the next placement, after the tile views' clock latency was corrected
(the placed tile's unbuffered clock had put 3,785 ps of latency into its
timing model) and the functional scan budgets were changed. After 50 extra
iterations (1 h 22 min on eight threads) it stopped with overflow left:

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        979105   184095     18.80%          1 /  0 /   5
   M4        957571   230152     24.03%          1 /  0 /   7
   M6        811806   189049     23.29%          2 /  0 / 350
   Total    6581556  1170494     17.78%          4 /  0 / 362
   tns max -97.35
   wns max -55.37

The 362 overflows sit in 16 gcells around x 220 to 230, y 60 to 100, at the
top edge of u_tile2 and in the lower hub channel under u_sram3 and u_sram4,
mostly on M6. The -55.4 ps endpoint is ``scan_out[6]``, timed against the
old functional scan budget. Without it the worst functional path at global
route is -42 ps, at ``u_frame_store/jit_word[126]``. The placement that
followed (budgets final) has +37 ps and TNS 0 at SS, and has not been
routed.

The router also blocks the layer above a macro's highest obstruction. With
the tile's LEF obstructing M6, M7 over the tiles was closed and a route gave
6,559 overflows. The tile abstract now obstructs up to M5 only, and the top
puts its own M6 obstruction over each tile. The tile's hand-off LEF needs the
same treatment.

This is open. The causes to work on next are the window's 5,219 flops packed
in the band's left part with every row bus leaving from there, and the lower
channel carrying both tile buses and the SRAMs' address and data on M6. The
first changes to try are a wider lower channel and the launch registers of
u_tile2 and u_tile3 moved under the SRAM row's left end, both judged again at
global route.

Supplies
========

The project's supply check on this placed database finds 3,274 placement
repair buffers (6,548 pins) with open VDD and VSS pins. The tiles and SRAMs
are connected, and check_power_grid finds each net in one piece. The tile's
flow met the same fault and got a ``global_connect`` after detailed
placement; the top's flow now has one too, and the next top placement will
show it.

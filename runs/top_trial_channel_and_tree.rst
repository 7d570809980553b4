=============================================
Top trial: lower channel and the clock tree
=============================================

Run on the flow of commit 4ac21bc (before it was committed), NUM_DX = 20,
with the timing views of the first routed tile (hold margin 15 ps) and eight
threads. The trial lived in its own work folder and decided two things: the
height of the lower hub channel, and how the SRAMs and tiles hang on the
clock tree.

Lower hub channel
=================

The second global route of the earlier placement ended with 362 overflows,
350 of them on M6 in a patch under u_sram2 to u_sram4 and above u_tile2
(``top_placement_dx20.rst``). That patch is where the nets coming down from
the SRAM row meet the buses running east to u_tile2 and u_tile3, so the
supply of horizontal tracks there was too small rather than the placement
too dense. We raised the lower channel from 19 to 27 um, which makes the die
369.63 um tall, and gave M4 to M7 an adjustment of 0.15 in place of the
platform's 0.25, since their straps are already obstructions to the global
router (the tile uses the same figure).

================================  ================  =================
                                  19 um, 0.25       27 um, 0.15
================================  ================  =================
overflow after global route       362 (M6 350)      0
worst setup at SS, core_clk       -42 ps            +51.9 ps
M6 over the SRAM row, worst       56.8% (u_sram2)   46.8% (u_sram2)
run time of the global route      1 h 22 min        about 8 min
================================  ================  =================

.. code-block:: text

   M6              983448        202288           20.57%             0 /  0 /  0
   M7             1806186         67467            3.74%             0 /  0 /  0
   Total          7527707       1091842           14.50%             0 /  0 /  0
   tns max 0.00
   wns max 0.00

Both figures are with ideal clocks.

Clock tree
==========

The first tree took the SRAM clock pins off before the tree and joined each
to the nearest register leaf afterwards. Hold repair then stopped:

.. code-block:: text

   final |      22 |    8391 |            0 |    +1.2% | -137.591 | -2986.199 | u_sram4/u_mem/addr_in[1]
   [ERROR RSZ-0060] Max buffer count reached.

The register leaves near the SRAM row lie up to 80 um away, and two leaves
had taken all nine SRAMs. Their clocks came 700 to 940 ps after the root
with edges up to 369 ps, against 640 ps for the mean hub register. The tree
itself was sound: the tile clock pins arrive at 330 to 370 ps, and with the
tile's own insertion of about 240 ps at SS their registers sit near the hub
registers' 640 ps, which is the balance the specification asks for.

The fix gives each SRAM a buffer of its own beside its clock pin, fed from
the branch of the register tree whose arrival comes nearest to 30 ps ahead
of the hub registers. A tile clock pin reached with an edge slower than
60 ps gets a buffer beside it as well (u_tile0 had 235 ps).

=========================  =====================  =====================
                           nearest leaf           own buffer
=========================  =====================  =====================
SRAM clock arrival, SS     704 to 939 ps          599 to 646 ps
SRAM clock edge, SS        149 to 369 ps          38 to 41 ps
tile clock edge, worst     236 ps                 68 ps
hold WNS before repair     -259 ps (SRAM inputs)  -74 ps (scan inputs)
=========================  =====================  =====================

The remaining setup miss before repair is one clock-gate enable,
``u_intake/u_beat_gate/u_icg/ENA`` at -96 ps: the tree builder puts clock
gates on the macro tree, so this gate's clock comes some 300 ps before the
registers that drive its enable. Macro clustering of one sink crashed the
tree builder (signal 11 in ``writeClockNetsToDb``), and two sinks with a
20 um diameter gave much the same tree, so the stock clustering stays.

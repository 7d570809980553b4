==========================
ECO on the routed block
==========================

The routed block of ``top_route_quarter.rst`` left three sign-off items open
and missed several of the specification's clock tree targets. They are fixed
by a scripted ECO on the routed database, ``flow/ofw_top/eco.tcl``
(``make top-eco``, variant ``eco``), which reads the routed SPEF, edits the
tree and the data paths and legalizes only the cells it added or changed.
Its first runs destroyed the wires of the nets they touched and routed
those again; the script now routes the whole block again from the global
route's guides, with keep-outs around the SRAMs, and writes
``6_eco_routed.odb``. A second stage, ``flow/ofw_top/eco_finish.tcl``,
routes again the nets of any violation left (twice at most), takes the
keep-outs off and fills. The flow's report and GDS follow, and the result
is the database that is signed off and handed off.

Runs
====

Each run starts from the same routed database. The figures are sign-off's
(``--only timing,clocks,electrical``) and the project's clock tree check
(``make top-check-clock``) on the run's result.

=====================  ==========  ==========  ===============  ===========  ============  ================================
run                    setup, SS   hold, FF    data slew, SS    port skew    clock slew    clock tree check, misses
=====================  ==========  ==========  ===============  ===========  ============  ================================
routed, before ECO     +27.6       +1.6        29 pins, 368 ps  96.7 ps      67.0 ps (TT)  tile1 -68.8, sram0 -67.3, 25
                                                                                           late registers, port registers,
                                                                                           252 ps at u_tile5 (SS)
second                 +17.5       -3.5        23 pins, 455 ps  45.6 ps      52.8 ps       tile1 -73.3, sram0 -72.1, 79.7
                                                                                           ps at the clock input (SS)
third                  -31.4       -1.7        6 pins, 390 ps   45.8 ps      57.1 ps       7 registers over +100, 79.7 ps
                                                                                           at the clock input, 63.7 ps (TT)
=====================  ==========  ==========  ===============  ===========  ============  ================================

The first complete run (``top_route_quarter.rst``) aimed the port
registers at their own mean and repaired hold before its new nets had any
parasitics. The second fixed both. What the second and third runs left, and
why:

* The second run repaired hold with a margin of 5 ps. Its feed repeater on
  u_sram5's clock made that SRAM 20 ps later, and the routed wire read
  slower than the estimate the repair saw, so six write-data inputs of
  u_sram5 missed by 3.5 ps at FF.
* Its 23 slews were at hold buffers between the tiles' outputs and the
  hub's registers. The ECO session had not applied the flow's dont-use
  list, so the hold repair took HB4xp67 cells, placed by the tile pin, and
  each drove the whole wire to the hub.
* In the third run the same HB4xp67 cells stood on u_core_reset_sync's
  output, which also reaches ``pix_ready``:

  .. code-block:: text

     u_core_reset_sync/rst_n_sync$_DFF_PN0_/QN (DFFASRHQNx1)   0.0972   0.7119
     u_core_reset_sync/hold15587/Y (HB4xp67_ASAP7_75t_R)       0.1487   0.8607
     ...
     -0.0314   slack (VIOLATED)

* The third run's hold margin of 15 ps still left four write-data inputs of
  u_sram4 1.7 ps short. Its clock had moved 41 ps later, 22 from a feed
  repeater and 19 from a delay buffer that the macro rule put in front of
  its clock buffer, for an SRAM that was within the window.
* The clock input's wire crosses the 76 um pin channel, which has no rows,
  and the BUFx12f at its end read 79.7 ps at SS with the port's BUFx2
  driver. Seven registers of u_scheduler read just over 100 ps after the
  hub's mean, and one new port leaf, placed beside its registers, had a
  63.7 ps edge at TT from its long input wire.

Changes for the release run
===========================

* ``set_dont_use`` with the flow's list, so hold buffers are BUFx2 and
  slews are repaired again after the hold repair, and hold once more.
* A hold margin of 20 ps.
* Delay buffers only for SRAMs more than 60 ps ahead of the hub's mean
  (tiles stay at 50 ps), in front of the macro's own clock buffer.
* The clock input buffer becomes a BUFx5. In a timing session on the third
  run's database its input read 64.3 ps at SS, against 69.4 ps for a
  BUFx12 or BUFx6f and 63.4 ps for a BUFx4, whose output edge was slower.
* Hub registers more than 90 ps from the mean join the port-register rule,
  and the new leaves stand halfway between their branch and their
  registers.
* Feeds get a repeater every 60 um instead of one halfway.

A run of the script up to the routing on the routed block of the working
build (the same database as the second and third runs) gave 289 hold
buffers, an estimated worst hold of +20.0 ps and setup of +13.0 ps, and
64.0 ps at the clock input.

Release build
=============

The release build routes its own block, whose database differs from the
working build's from the power grid on (``release_1_0.rst``). Its detailed
route ended with one M2 spacing violation beside u_sram1, which the ECO now
routes again (``u_cur_row/_241_``). On that block the script placed 206 hold
buffers (494 cells with the slew repair) and routed 1,255 nets again, and
then stopped twice in the router's second optimization pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6729.
   [INFO DRT-0199]   Number of violations = 958.
   [ERROR DRT-1231] Pin u_vote/u_buffer/g_sad\[7\].entry\[12\]$_DFF_P_/SI does not have access point

The second stop came with a site of padding around every placed cell, so
the cell beside the changes was not blocked by a new neighbour. The router
computes pin access where it routes, and its later passes rip up nets near
the changes too, so the script now also routes again the signal nets of
every locked cell within 3 um of a cell it moved. If the router still stops
on a pin without access, the nets of that cell are routed again and the
route starts over, three times at most.

With these changes the clean build's ECO routed 11,279 nets again (6,633
locked cells lie beside its changes). Its first pass ended with 21,954
violations and its second with 1,899, and the third stopped again:

.. code-block:: text

   [ERROR DRT-1231] Pin u_regfile/cfg_data\[106\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_vote/u_buffer/g_sad\[7\].entry\[12\]$_DFF_P_/SI does not have access point

Both are SI pins of SDFHx1 flops. A run of the script on the clean build's
block, stopped before the route, shows the u_vote flop (at 124.25, 199.8 um,
in the hub under u_tile5) with the same neighbours, at the same places, as
in the routed database before the ECO, and no new or moved cell in its row
or the rows beside it within 3 um. So it was not among the cells whose nets
the rule above routes again, no new cell blocks it, and what takes its
access points was not found. The working build's second and third runs, on
the other routed database, did not meet it.

``pin_access`` run alone on that stopped database (``-threads 8``, 168 s)
gave every pin on a signal net a preferred access point, both SI pins
among them. The access points exist; the stops came in the router's
second pass, on a database that kept most of its old wires. A full route of the block never stopped so
(the flow's route stage, in both builds). So the ECO now destroys every
wire, keeps the global route's guides, and routes the block as the route
stage does; nets that still carry a violation are routed again, twice at
most, before the stage fails.

The first full route, on the clean build's block (commit b3b419d's
script), ran its passes without a stop: 38,323 nets routed, 16,126
violations after the first pass, 2,174 after the second and 1,577 after
the third, and then one that the later passes, to the 64th, left, in the
same place as the one the flow's route had left on that block:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:u_cur_row/_241_ inst:u_sram1/u_mem
           bbox = (191.4660, 114.2010) - (191.4790, 114.2190) on Layer M2

u_sram1 is mirrored, so its pins and its right edge are at x = 191.466.
The net's wire (read from the routed database before the ECO) climbs M3 at
x = 191.493, the first track outside the SRAM, and leaves it by a V2 at
y = 114.02, whose M2 end stands 13 nm from the SRAM's M2 obstruction.
Routing that net alone again started with six violations in its first
pass; the run was stopped. The script now puts an M2 and M3 keep-out
three pitches wide (108 nm) around each SRAM for the route
(``flow/ofw_top/sram_keepout.tcl``); the rows already end 2 um short of
the SRAMs, so no cell pin lies under it.

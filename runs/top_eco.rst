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
``6_eco_routed.odb``. ``flow/ofw_top/eco_finish.tcl`` routes again the
nets of any violation left (twice at most). A timing round,
``flow/ofw_top/eco_timing.tcl``, then repairs on the extracted block and
routes it again, takes the keep-outs off and fills; a threshold-voltage
round, ``flow/ofw_top/eco_vt.tcl``, mends what that route leaves without
routing. The flow's report and GDS follow, and the result is the database
that is signed off and handed off.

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

Clean build, full route
=======================

The script of commit 60810d8 (keep-outs, two stages) ran on the clean
build's routed block from 20:57 (``make -j3 signoff``): 494 hold and slew
buffers, 96 cells resized, 38,323 nets routed again, and the route ended
with no violation after 16,363, 2,207 and 1,624 in its first three passes
(6_eco.log, 6_eco_finish.log). The flow's report and GDS followed at 22:35.
Sign-off of that database (build/signoff/ofw_top, same build):

.. code-block:: text

   FAIL  electrical   slew/func/SS: 3 pins over; worst u_intake/hold15637/A 0.422 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.11643 ns, u_intake/high_half[7]$_DFF_P_/QN to u_sram6/u_mem/wd_in[71]; 31 of 20313 endpoints miss
                      hold/func/SS: -0.006909 ns, pix_data[12] to u_intake/beat_data[12]$_DFF_P_/D; 3 endpoints miss
                      hold/func/TT: -0.019245 ns, the same path; 14 endpoints miss
                      hold/func/FF: -0.026484 ns, u_intake/write_bank[2]$_DFF_P_/QN to u_intake/line[1]$_SDFFE_PP0P_/SI; 30 endpoints miss
   FAIL  clocks       port_skew/func/SS/core_clk: 0.051769 ns (at most 0.05), u_vote/vec_sad[7]$_SDFF_PN0_/CLK; 5 of 128 port registers over
                      slew/func/TT: 77.947 ps (at most 60), u_intake/beat_data[62]$_DFF_P_/CLK; 17 of 8258 pins over

``make top-check-clock`` on it: clock slew 111.7 ps at SS at
``u_intake/u_high_gate/u_icg/CLK``, u_sram7 +15.7 ps from the hub's mean
(window -60 to +10 ps), and the same port registers.

The misses trace to two clock feeds of u_intake that start below u_sram0
and u_sram1 and end above or beside them, and to one of the new port
leaves:

* ``clkbuf_eco_feed_25`` stands at (187.4, 106.7) um beside its driver
  ``delaybuf_52_core_clk`` (184.1, 106.1) and drives the gate
  ``u_intake/u_high_gate/u_icg`` at (169.2, 196.0): 25.7 fF, 36.6 ps of wire
  and 111.7 ps at SS at the gate's clock pin. The feed's upward leg lies on
  the SRAMs for its whole length, so the rule that moves a repeater off a
  macro moved it back to the driver. The gate's registers are clocked late
  and launch the setup miss into u_sram6, through six hold buffers, four of
  them the ECO's.
* ``clkbuf_eco_feed_18`` at (187.2, 106.9), again beside its driver
  ``clkbuf_3_5__f_u_intake/beat_clk``, drives registers of
  ``u_intake/beat_data`` at (141.3, 142.6), the clock slew miss at TT.

* ``clkbuf_eco_port_6``, a port leaf that the script estimated at the
  mean, stands at (166.9, 196.3) um, moved there off u_sram1 by
  legalization, 68 um from its branch ``clkbuf_sram_3``, which then drives
  42.4 fF. Its registers read up to +51.8 ps from the mean at SS
  (u_vote/vec_sad, the port skew miss) and 0.400 ns at FF, where
  ``u_intake/line[*]``, also on it, take scan data from registers on the
  stock leaves at 0.345 ns: the hold misses at FF.
* ``clkbuf_eco_port_3``, the port leaf of 22 ``u_intake/beat_data``
  registers, clocks ``beat_data[12]`` at 0.480 ns at TT, 86 ps after the
  mean that the input's budget counts from (0.394 ns): the hold miss at
  ``pix_data[12]`` at SS and TT.

The port leaves have no fix yet: the script's estimate (the branch's
arrival, 20 ps for the buffer and 0.25 ps per um of distance) put every
group within 5 ps of the mean, and the routed block does not bear it out.

Commit c854297 gives such feeds the shortest path that can take a repeater
at every point: across first, or up a channel beside a macro in the way
(the 6 um gaps between SRAM pairs hold one row), when the stock path would
put the first repeater within 10 um of the driver. For the first feed that
is the channel between u_sram1 and u_sram2, with repeaters at
(194.5, 137.6) and (194.5, 179.5) um, each wire about 42 um.

Commit 285b48c adds two changes. The ECO session loads the typical corner
as well, so that hold is repaired at SS, TT and FF, the three corners at
which sign-off judges it (the port register above missed at TT and SS, and
the script had timed SS and FF). Port leaves no longer hang on a branch
that clocks a macro, or on one more than 60 um away, so that neither an
SRAM's clock buffer nor a long input wire carries them.

Clean build's block, commits c854297 and 285b48c
================================================

The script of commit 285b48c ran from 23:06 on a copy of the clean build's
routed block (``runs/release_1_0.rst``, step 8): 437 hold and slew
buffers, 96 cells resized, 38,376 nets routed again in 87.6 minutes, and
no violation left. The u_intake gate's feed now has two repeaters in the
channel between u_sram1 and u_sram2, at (193.7, 133.7) and (193.8, 158.2)
um. Sign-off of the result (build/signoff/ofw_top of that folder; its DRC
and mutants were stopped unfinished at the end of the session):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  clocks       slew/func/TT: 61.496 ps (at most 60), u_intake/beat_data[25]$_DFF_P_/CLK; 5 of 8258 pins over
   FAIL  slack        setup/func/SS: -0.013834 ns, pix_sof to u_intake/bank[2]$_SDFFE_PP0P_/D; 4 of 20313 endpoints miss
                      hold/func/SS: -0.009718 ns, pix_data[12] to u_intake/beat_data[12]$_DFF_P_/D; 1 endpoint misses
                      hold/func/TT: -0.022024 ns, the same path; 6 endpoints miss
                      hold/func/FF: -0.027395 ns, the same path; 29 endpoints miss

``make top-check-clock`` on it: the port registers are within their window
at SS (0 of 128 more than 50 ps from the mean, +35.2 ps the worst), the
tiles and eight SRAMs within theirs; u_sram7 reads +14.1 ps (window up to
+10), the clock slew 85.2 ps at SS at ``clkbuf_0_u_intake/high_clk/A``,
behind the ICGx1 of u_intake's gate, and 78.5 ps at TT at
``clkbuf_eco_feed_27/A``, 7 pins over 60. That repeater, on the feed to
``clkbuf_leaf_79_core_clk_regs_feed2``, took the across-first path and
stands at (235.1, 185.8) um, about 30 um from its point on the path after
legalization.

Sign-off's port skew passes. So the feed and port-leaf changes closed the
electrical check and the port skew, and what is left is:

* hold at ``pix_data[12]`` into ``u_intake/beat_data[12]``, now the worst
  at every corner (29 endpoints miss at FF), after a repair at all three corners
  with a margin of 20 ps; the flow's report on the routed result reads
  -34.4 ps at FF on the same path, so the ECO's estimate of the port leaf
  and of the mean that the input's budget counts from does not hold;
* setup of 13.8 ps at ``pix_sof``;
* the clock slews above: sign-off's 61.5 ps at TT at five register clock
  pins of ``u_intake/beat_data``, and the check's at buffer inputs.

No run has tried a fix for these.

Timing round on the extracted block
===================================

The ECO times the nets it makes (port leaves, feed repeaters, hold
buffers) from the placement's estimate. On the clean build its hold repair
saw ``pix_data[12]`` met with its 20 ps margin, and sign-off read -27.4 ps
at FF on the routed result. A session that extracts the routed ECO result
with the flow's OpenRCX rules and times it with the block's SDC at the
three corners read it as sign-off does:

============================  ===========  ==============  ==========
slack on the ECO's result     extracted    sign-off        difference
============================  ===========  ==============  ==========
setup, SS (``pix_sof``)       -12.1 ps     -13.8 ps        1.7 ps
hold, SS                      -7.6 ps      -9.7 ps         2.1 ps
hold, TT                      -21.0 ps     -22.0 ps        1.0 ps
hold, FF (``pix_data[12]``)   -26.6 ps     -27.4 ps        0.8 ps
============================  ===========  ==============  ==========

Sign-off's input budgets count from the register nearest the mean clock
arrival at each corner (``at_mean_arrival``), u_ref_window's
``g_position[6].row[121]`` at FF, 0.3156 ns; ``u_intake/beat_data[12]``
is clocked at 0.3897 ns there, through the ECO's port leaf
``clkbuf_eco_port_3`` (22 registers, 18.5 fF).

So a third stage, ``flow/ofw_top/eco_timing.tcl``, runs on the ECO's
routed database (``6_eco_clean.odb``, after ``eco_finish.tcl``'s violation
rounds). It extracts the block, and repairs on the extracted values at SS,
TT and FF:

* clock slew over 58 ps at any corner: a clock gate or a buffer whose own
  edge makes the slew goes up a size; where the wire makes it, a single
  load gets a repeater near halfway off the macros, and a leaf gives its
  farther half to a new buffer of its size fed from its own input. The
  limit is 58 ps because wire-made slews read about the same at SS and TT
  (63.6 and 61.5 ps at ``u_intake/beat_data[25]/CLK``), and a first limit
  of 65 ps left the five register clock pins over sign-off's 60 ps at TT;
* an SRAM clocked more than 6 ps after the hub registers' mean (late
  arrivals at SS) gets its own clock buffers in SLVT, which has the same
  footprint;
* setup, then hold (twice, with slew repair between), with margins of 8 ps.

Then it legalizes the changed cells and routes the block again from the
global route's guides, as the ECO does. A route of the changed nets alone,
with the other wires kept, was tried twice and stopped: a fifth into its
first pass it read 467,956 violations, once with the global route's guides
on every net and once with guides on the 176 changed nets alone, where the
full route reads about 2,600.

The round ran on the clean build's ECO result (script of commit 90bc2ca,
from 03:38; ``6_eco_timing.log``): the clock gate ``u_intake/u_high_gate``
went from ICGx1 to ICGx2 (85.2 ps at its loads), ``delaybuf_74_core_clk``
up a size, four feeds took a repeater and two leaves gave half their loads
to a new buffer; u_sram7's three own clock buffers went to SLVT; the setup
repair resized two cells, and the hold repair put in 52 buffers. The route
of 39,411 nets ended with no violation after 94.8 minutes.

=======================  ============  =============  ==============
slack, this session      extracted     repaired       routed again
=======================  ============  =============  ==============
setup, SS                -12.1 ps      +11.2 ps       +12.7 ps
hold, SS                 -7.6 ps       +43.0 ps       +27.4 ps
hold, TT                 -21.0 ps      +22.3 ps       +9.6 ps
hold, FF                 -26.6 ps      +8.4 ps        -4.9 ps
=======================  ============  =============  ==============

The full route moved every wire again, and three port registers missed
hold at FF: ``u_intake/beat_data[57]`` by 4.9 ps, ``[19]`` and ``[12]``
by less than 1 ps.

Threshold-voltage round
=======================

A cell swapped between ASAP7's LVT, RVT and SLVT masters keeps its
footprint and pins, so the wires and the fill stand and no route is needed.
``flow/ofw_top/eco_vt.tcl`` extracts the block, and for each path under a
margin of 3 ps gives hold a slower data path (LVT or SLVT to RVT) and then
faster clock buffers ahead of the capture register (LVT to SLVT, up to four
from its pin), and setup a faster data path; a swap that leaves any
corner's worst setup or hold below the margin and below what it was is
taken back. On the timing round's result (``6_eco_vt.log``) it swapped
nine port input buffers to RVT and five clock buffers of
``u_intake/beat_clk`` and its port leaves to SLVT:

=======================  ============  ============
slack, this session      before        after
=======================  ============  ============
setup, SS                +12.7 ps      +12.7 ps
hold, SS                 +27.4 ps      +41.0 ps
hold, TT                 +9.6 ps       +20.7 ps
hold, FF                 -4.9 ps       +1.9 ps
=======================  ============  ============

Its first start crashed in OpenSTA on a path found before a swap; the
script reads the paths into names before it swaps.

GDS: zero-extension stubs
=========================

Sign-off of that result failed one LVS item:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 13 wires, vias or pins of the database are missing from the GDS:
           on M2 at 200.634 87.633 um, on M2 at 128.814 97.047 um, ... and 8 more

At each point the router had ended a wire with a stub a few nm long and no
extension, e.g. on ``u_ref_window/_04262_``
``( 200640 * ) ( 200637 * 0 )``. The database draws the segment before it
with its 9 nm extension (to x = 200.631) and the stub inside that; KLayout
streams the two as one path ending at x = 200.637 with no extension (read
from the GDS: M2 from 200.637 to 200.898 um). The block's GDS rule now runs
``flow/ofw_top/def_stubs.py`` on the DEF between the flow's report and its
GDS step: a stub shorter than the half width, after a point with the usual
extension, that ends its statement is dropped, so both readings end the
wire at 200.631. It dropped the 13 stubs of the report, and
``signoff run --only lvs`` on a GDS so made passed (7 of 7). A small DEF
case (``tests/cases/def_stubs.def``) runs in CI with a bad case. On the
database of commit e0ec9fb below, whose patches are kept, it found no stub
to drop: the stubs were left where the extraction had dropped the
patches.

Sign-off of the threshold-voltage round's result
================================================

``signoff run signoff/ofw_top.toml`` on that result (GDS with the stub
filter, from 06:28, commit ed5b60e; stopped at 07:17 in its DRC):

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  routing      5 of 18 items passed
           fail rules/Min_Area/M2: 14826 in .../routing/violations.txt: ahb_haddr[0] at 168.669 77.031 um, ...
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The threshold-voltage round had extracted the block in the session that
writes its database, and the extraction drops the router's patches, so the
database and GDS lost every minimum-area patch of the timing round's route.
Commit e0ec9fb times that round with the timing round's SPEF, extracted
after the timing round wrote its database; a swap moves no wire, so those
values stand. The round then writes the same cells with the patches kept.

The project's own checks on that result, which the patches do not touch
(same cells, placement and netlist): floorplan and placement of both levels,
SLVT share (tile 17.8%, hub 19.9%), hub latency (14 cycles), scan shift of
the tile and of the block (9 chains), and flat timing (setup +20.4 ps at SS,
hold +1.9 ps at FF, crossings +715.6 ps) pass. The clock tree check fails
two targets: u_tile6's registers at +68.6 ps from the hub's mean (window
60), since the timing round's repeater on its feed added a stage in front of
the ECO's four delay buffers, and the clock input buffer ``wire11257/A`` at
87.5 ps at SS and 60.8 ps at TT (targets 70 and 60).

Final block, commit e0ec9fb
===========================

The threshold-voltage round of commit e0ec9fb wrote the same 14 swaps with
the timing round's patches kept; the flow's report and GDS followed
(``def_stubs.py`` found no stub). ``signoff run signoff/ofw_top.toml -j 8``
on it, from 07:30 to 08:20 (``build/signoff/ofw_top/report.json`` of the
third folder):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 2994 s
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS ofw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff run --release`` on the same block (own ``--out``, from 08:21 to
09:12) gave the same verdict, 30 passed.

==============================  ==========================================
figure                          final block
==============================  ==========================================
setup, SS                       +13.0 ps
hold, SS / TT / FF              +41.0 / +20.7 / +1.9 ps
IR drop                         1.02% VDD, 0.96% VSS
power at the workload           167.9 mW, 142.1 of it in the SRAMs
DRC / router violations         0 / 0
die                             340.524 x 386.91 um, 131,752 um2
hold buffers (flow's report)    4,616
==============================  ==========================================

The project's own checks on it: floorplan and placement of both levels,
SLVT share (tile 17.8%, hub 19.9%), hub latency (14 cycles), scan shift of
the tile and of the block (9 chains), flat timing (setup +20.4 ps at SS,
hold +1.9 ps at FF), the hand-off views with the Liberty check (0.43 ps at
the block) and the integration check, and the four-state run pass, and
every bad input fails. The clock tree check fails the two targets above
(u_tile6 at +68.6 ps, the clock input buffer at 87.5 ps at SS and 60.8 ps
at TT). The clock tree, flat timing, SLVT and final floorplan checks ran
again on this block; the others ran on the previous result, whose cells,
placement and netlist are the same.

Tiles clocked late, commit 32b6293
==================================

u_tile6's registers read +68.6 ps from the hub's mean at SS on the final
block, against the window of 60 ps. Its clock comes through
``clkbuf_eco_timing_3``, the timing round's repeater on the feed to
``clkbuf_leaf_18_core_clk``, then ``clkbuf_eco_feed_9`` and the ECO's four
delay buffers ``clkbuf_eco_macro_8`` to ``11`` (BUFx4 in LVT), which the ECO
had put in while the tile was early. The threshold-voltage round now
first takes a tile more than 45 ps behind the mean (its own estimate, late
arrivals divided by the SDC's late derate, reads about 4 ps under the
check's midway figure) and swaps the buffers that drive it alone to SLVT,
from its pin back, until it is within 45 ps; each swap is kept only under
the round's slack rule. On a copy of the final block's timing-round
database (``6_eco_timed.odb`` of the clean build's ECO, commit d4a5f5b),
``make top-check-clock``'s script on the result, with the timing round's
SPEF:

==============================  =============  =============
figure, SS                      final block    with the rule
==============================  =============  =============
u_tile6, from the hub's mean    +68.6 ps       +49.5 ps
u_tile4                         +51.8 ps       +48.2 ps
u_tile7                         +42.8 ps       +42.9 ps
hub registers, mean / spread    577.8 / 116.8  577.8 / 116.8
port registers, worst           +34.6 ps       +34.6 ps
clock slew, worst (SS / TT)     87.5 / 60.8    87.5 / 60.8
round's slack, SS setup / FF    +12.7 / +1.9   +12.7 / +1.9
hold (this session)
==============================  =============  =============

The round swapped ``clkbuf_u_tile4`` and u_tile6's five buffers, then the
same 14 cells for hold as before. The clock tree check's one miss left is
the clock input's edge at ``wire11257/A``: the port's ``BUFx2`` driver
reaches the tree's first buffer through the 76 um pin channel between
u_tile1 and u_tile2, which has no rows, so the buffer stands at the
channel's top. The ECO's rule that makes that buffer a BUFx5 (64 ps on an
earlier layout) takes only BUFx12f, BUFx16f and BUFx24; on this layout it
is a BUFx6f. The pin's net has 8.56 fF of wire (the final SPEF) and the
BUFx6f's input 1.20 fF, so a BUFx5 (0.63 fF) would take about a
twentieth off the edge, not the fifth that is missing. A buffer at the
channel's foot needs rows there, which is a change of the floorplan and a
new layout.

The flow's report and GDS followed on that copy (``def_stubs.py`` dropped
no stub), and ``signoff run signoff/ofw_top.toml -j 4`` in its work folder,
from 13:36 to 14:59, passed 28 checks, slack at every corner, clocks,
electrical, DRC, LVS and routing among them, and failed ``levels`` and
``record``:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail ofw_tile: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       15 of 16 items passed, 0 s
           fail power_mw: 79.134, recorded as 167.51 (within 3.35)
   SIGNOFF FAIL ofw_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

The work folder held the tile's GDS but not the tile's own sign-off run,
so ``levels`` found no run that had judged it, and ``power`` counted no
tile (79.1 mW is the hub and the SRAMs). With the tile's run that judged
that GDS (commit 90bc2ca, 04:50) copied in, ``signoff run --only
levels,power,ir,record`` with its own ``--out`` passed all four (167.87 mW,
each tile at the 11.09 mW of its own run; drop 1.02% on VDD and 0.96% on
VSS). A whole run with the tile's run in place, ``signoff run
signoff/ofw_top.toml -j 4`` from 15:11 to 16:14, then passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 3765 s
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS ofw_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=========================  ==========================  ==========================
figure                     final block, e0ec9fb        with the tile rule
=========================  ==========================  ==========================
setup, SS                  +13.0 ps                    +13.0 ps
hold, SS / TT / FF         +41.0 / +20.7 / +1.9 ps     +41.0 / +20.7 / +1.9 ps
power at the workload      167.86 mW                   167.87 mW
IR drop, VDD / VSS         1.02% / 0.96%               1.02% / 0.96%
DRC / router violations    0 / 0                       0 / 0
SLVT share of the hub      19.9%                       19.91%
flat timing, SS / FF       +20.4 / +1.9 ps             +21.9 / +1.9 ps
=========================  ==========================  ==========================

Flat timing, the clock tree check (the clock input's edge its one miss),
the hold buffer check (4,616, a miss) and the SLVT check ran on the block
with the rule. Its cells, placement and wires are those of the final block
but for the threshold voltage of six clock buffers, which changes no
function, so scan shift, the hub latency and the four-state run, which ran
on that block, were not run again.

Clock input at the channel's foot, a trial
==========================================

Both clock pins sit at the foot of the pin channel between u_tile1 and
u_tile2 (core_clk at x = 170.4 um, fab_clk at 169.2 um), and the port's
``BUFx2`` drives the whole climb to the band. A timing session on the tree
stage of the third clean build (commit c5a0730, ``4_cts.odb``), with the
placement's wire estimate and the platform's layer values, put a
``BUFx12`` (LVT) 1.6 um above each pin, off the rows, and read the edges
again:

==========================================  ==============  ==============
input edge, estimated wires                 port driver     BUFx12 at foot
==========================================  ==============  ==============
core_clk first buffer (wire11273/A), SS     137.0 ps        75.3 ps
core_clk first buffer, TT                   107.0 ps        73.6 ps
fab_clk first buffers, SS                   226.6, 239.9    142.0, 158.9
foot buffer's own input, SS / TT            n/a             16.2 / 10.8
==========================================  ==============  ==============

The placement's estimate reads high against the routed wire: on the final
block of commit e0ec9fb the same first buffer read 87.5 ps at SS from the
SPEF, where this layout's estimate gives 137.0. With a buffer at the foot,
what is left is the climb's own wire, nearly the same at SS and TT; by the
same ratio it would come to about 48 ps. fab_clk's tree starts at two
buffers 80 and 100 um from its pin and needs the same buffer, plus its own
first buffer nearer the channel's top.

The trial is not in the flow. A cell at the foot needs rows there, and the
floorplan cuts every row from the bottom row's channels
(``flow/ofw_top/floorplan.tcl``) so that the placer keeps logic out of
them. The change is a few rows at each clock pin's foot with a placement
blockage over them, the two buffers placed there and fixed in the tree
stage, and a new layout; it did not fit the session beside the clean
build.

Port registers clocked late, commit fd1dc35
===========================================

On the third clean build (commit c5a0730, ``runs/release_1_0.rst``) the
block's sign-off failed one check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 396 s
           fail port_skew/func/SS/core_clk: 0.068659 ns (at most 0.05), u_intake/beat_data[13]$_DFF_P_/CLK at 0.6562, mean 0.5876; 3 of 129 port registers over
           fail port_skew/func/TT/core_clk: 0.05583 ns (at most 0.05), u_intake/beat_data[13]$_DFF_P_/CLK at 0.4882, mean 0.4324; 3 of 129 port registers over
   SIGNOFF FAIL ofw_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults

The ECO set the port registers' leaves against a hub mean of 630.1 ps at
SS, late arrivals (``FLW-0987``), and the threshold-voltage round read
627.2 ps on the same terms, so the mean hardly moved. The three registers
sit behind u_intake's beat clock gate, whose feed ``clkbuf_eco_feed_12``
had a 70.0 ps edge after the extraction; the timing round gave that load a
buffer of its own, ``clkbuf_eco_timing_2``, one stage more on the way to
the three registers, as its repeater was for u_tile6 on the final block of
commit e0ec9fb. The timing round does not time the port registers again,
and the arrivals before it were not read, so the stage is the likely cause,
not a measured one.

The threshold-voltage round now takes such registers after the tiles: a
port register more than 35 ps behind the hub's mean, counted as for the
tiles, gets the clock buffers ahead of it in SLVT, from its pin back, up to
five, each kept only if no corner's worst slack falls below its margin.
On the clean build's timing-round database:

.. code-block:: text

   [INFO FLW-0967] u_intake/beat_data[13]$_DFF_P_/CLK +44.4 ps from the mean after clkbuf_3_5__f_u_intake\/beat_clk_far, clkbuf_eco_timing_2, clkbuf_eco_feed_12, clkbuf_2_2_0_u_intake\/beat_clk, clkbuf_0_u_intake\/beat_clk
   [INFO FLW-0967] u_intake/beat_data[16]$_DFF_P_/CLK +44.3 ps from the mean after no swap
   [INFO FLW-0967] u_intake/beat_data[18]$_DFF_P_/CLK +44.3 ps from the mean after no swap
   [INFO FLW-0968] 3 port registers more than 35.0 ps behind the mean
   [INFO FLW-0960] swapped: slow setup 15.4 ps, hold 32.4 ps
   [INFO FLW-0960] swapped: typical setup 148.7 ps, hold 16.0 ps
   [INFO FLW-0960] swapped: fast setup 218.2 ps, hold 3.3 ps

``signoff run signoff/ofw_top.toml --only clocks,slack`` on that result,
after the flow's report and GDS, in a work folder of its own: clocks 16 of
16 and slack 42 of 42 passed. The rule's tile part was made a procedure
shared with the port registers; the round wrote the same swaps before and
after that change.

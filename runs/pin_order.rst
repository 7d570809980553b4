=========================================
Block pin order and repeatable placement
=========================================

Two clean clones of one commit built two different blocks. The floorplan
databases were equal, the power grid stage's were not, while that stage's
log was the same (``runs/release_1_0.rst``). The clean build of commit
9cb725b showed it again against the working build of the same inputs:

.. code-block:: text

   stage database               working build   clean build of 9cb725b
   1_synth.odb                  f0a1bcb58eda    f0a1bcb58eda
   2_3_floorplan_tapcell.odb    4d484d24e898    4d484d24e898
   2_4_floorplan_pdn.odb        5d35ccc767ff    07d3b360fffb

(first twelve digits of each file's SHA-1). The two power grid databases,
written out as DEF, have the same special nets and the same components.
Only the pins differ:

.. code-block:: text

   43009c43009
   <         + FIXED ( 164624 200 ) N ;
   ---
   >         + FIXED ( 164496 200 ) N ;

Cause
=====

The pin script runs after the power grid (``POST_PDN_TCL``). It sorted each
group of ports by the port objects, not by their names:

.. code-block:: tcl

   foreach port [lsort -dictionary [get_ports $pattern]] {

An object is a handle such as ``_206ff694cc550000_p_Port``, which holds
the port's address in memory, so the ports came out in the order of their
addresses: ``ahb_haddr[8]``, ``ahb_haddr[9]``, ``ahb_hrdata[0]``,
``ahb_hrdata[1]``, ``ahb_hrdata[20]`` and on. That order is the same in two
runs of one process image and folder, and differs between folders, so each
clone placed the bus bits in another order, and placement, the tree and
everything after it followed. It is also why the hand-off pin table of the
release shows most buses with their bits interleaved with other pins.

Fix
===

``flow/ofw_top/pins.tcl`` sorts the names (``lsort -dictionary`` on
``get_full_name`` of each port), so that every bus runs bit 0 first, left to
right, in the groups' order: AHB, the clocks, resets and test ports, then
the pixel stream on the bottom edge; wake and vector on the notch. The
slots, layers and ranges are unchanged.

Check
=====

The fixed script ran in two fresh clones in folders of different names,
each with the routed tile and the synthesized top of the clean build of
commit 9cb725b, through floorplan, placement (``make top-place``) at three
threads (``NUM_CORES=3`` on the command line, to run beside that build):

=============================  ====================  ====================
stage database                 first clone           second clone
=============================  ====================  ====================
2_4_floorplan_pdn.odb          658cfa8feda4          658cfa8feda4
3_3_place_gp.odb               ea39106cab04          ea39106cab04
3_place.odb                    44cef6dbe574          44cef6dbe574
=============================  ====================  ====================

The placed block passes the floorplan and scan check (``make
top-check-floorplan``: all 214 pins on their edges, nine chains).
The first clone then ran the tree stage and the global route at three
threads, against the clean build's same stages at twelve:

=================================  ===========================  ===========================
figure                             clean build, 9cb725b, 12     pin order by name, 3
=================================  ===========================  ===========================
placement HPWL                     592,170.1 um                 593,821.5 um
tree stage: setup SS / hold FF     +22.7 / +19.6 ps             +0.8 / +19.1 ps
tree stage: hold buffers           4,605                        4,374
global route: overflow             0                            0
global route: setup SS / hold FF   +25.2 / +14.7 ps             +10.2 / +19.9 ps
global route: hold buffers         5,279                        4,880
global route: hub registers, SS    572.5 to 732.9 ps            599.5 to 708.8 ps
global route: worst register       88.4 ps                      170.9 ps
clock slew
=================================  ===========================  ===========================

The worst clock slew of the second run lies on one leaf of
``u_frame_store``'s SRAM address registers (111.4 ps at
``sram_address[47]`` at SS on the placement's wire estimate, the only four
pins over 90 ps); the timing round repairs clock slew on the extracted
block, and whether it mends this leaf was not run. The thread count differs
between the columns, so they compare the order's effect only roughly. The
change reaches the block's layout and its pin positions, and nothing after
the global route has run on it.

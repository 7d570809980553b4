==============================
Nowcast-OFW integration notes
==============================

Nowcast-OFW is one hard macro, ``ofw_top``, in the shape of an L. The
upper right quarter of its bounding box, the notch, is left to the sensor-hub
microcontroller, and the wake and vector outputs leave the L on the notch's
inner edge so that they meet the microcontroller there. Inside the L sit
eight copies of the search tile ``ofw_tile``, the hub logic and nine SRAMs.
The chip top places the block, puts the microcontroller in the notch, runs
its power grid over both on M9 and times the block by its Liberty models.

``make handoff`` writes the views of both levels into ``build/handoff/``,
each level with a ``MANIFEST`` that gives every file's source and SHA-256.
How they are made is in the hand-off document (*Nowcast-OFW hand-off
views*). The chip needs the block's files. The tile's serve flat timing and
checks of the block's netlist, which instantiates ``ofw_tile``.

The figures come from the block of release 1.0, the clean build of commit
fd1dc35 (``runs/release_1_0.rst``), and from its hand-off views. The README
gives the sign-off verdicts and lists the project's own targets that are
still open.

Placement
=========

The block is placed with its origin at the lower left corner of its
bounding box, in orientation R0. Its LEF has no ``SYMMETRY``, so it must not
be flipped or rotated: a mirrored block would put the notch on the wrong
side.

=====================  ==========================================
item                   place (um, block coordinates)
=====================  ==========================================
bounding box           0 to 340.524 across, 0 to 386.91 up
notch (the quarter)    x from 170.262, y from 193.455
L's inside corner      (170.262, 193.41), the top of the hub band
=====================  ==========================================

The bounding box is twice as tall as the band's top, rounded up to whole
rows, so the notch leaves the quarter free with 0.045 um to spare above the
band. The microcontroller may fill the quarter exactly.

LEF can only give a macro a rectangular ``SIZE``, so the L is described by
its obstructions. On M1 to M7 they are two rectangles, the band under the
notch (full width, up to y = 193.41) and the arm beside it (x up to 170.262,
full height). On M8 the block obstructs only its own supply straps, and M9
holds only its supply pins. No pin, wire or obstruction of the
block lies in the notch. A placer that judges a macro by its ``SIZE``
rectangle sees the microcontroller overlapping the block, so the
microcontroller is placed as a fixed macro by its coordinates, and the
chip's own standard cells are kept out of the notch unless the chip's placer
is told that it is free.

The block needs no halo of its own. Its pins lie on its edges, 0.4 um deep,
and its power grid stays inside the L. The chip's routes reach the pins from
outside the L on M5 and M7.

Layers over the block
---------------------

============  ==============================================================
layer         use by the chip
============  ==============================================================
M1 to M7      none over the L
M8            between the block's M8 supply straps, which are obstructed
M9            the chip's supply grid, on the block's supply straps, and
              signals between them
============  ==============================================================

The block's timing was signed off with nothing above M7 except its own M8
and M9 grid. A chip signal routed over the block on M8 or M9 couples into
the block's M7 wiring, so such wires should carry supplies only, or be timed
with the coupling.

The layout
----------

The block's GDS contains the tile's layout eight times (``make
handoff-integration`` compares the tile cell inside it with the tile's own
GDS) and the nine SRAM cells empty (see `SRAMs`_). Two of its layers are no
mask layers of the PDK: 235/0, the die area, and 31/0, which holds the
floorplan's placement blockages, one of them over the notch. The chip can
drop both. The standard cells in the block's GDS carry every shape twice,
because the tile's GDS and the platform's cells are merged into cells of the
same name. The two copies coincide, so the masks are the same.

Pins
====

Every signal pin is on M5 or M7 at the bottom edge or on the lower side of
the notch, the top edge of the hub band to the right of the L's corner. The
table below is generated from the hand-off LEF by
``scripts/handoff_pin_table.tcl`` (``make handoff-pin-table``) and pasted
here, from the LEF of the release's block (clean build of commit fd1dc35).
Positions are pin centres along the edge. In this block the order within
a range follows the ports' object handles in the flow's memory, so it
changed from one build to the next and interleaves the bits of most
buses (``runs/pin_order.rst``). The flow now orders each range by name,
bit 0 first; the ranges and layers stay.

=================  ====================  =========  ======  ======================================================
edge               pins                  direction  layers  position
=================  ====================  =========  ======  ======================================================
bottom             ``ahb_haddr[11:0]``   input      M5, M7  x 164.496 to 169.116, bits interleaved with other pins
bottom             ``ahb_hrdata[31:0]``  output     M5, M7  x 164.604 to 166.288, bits interleaved with other pins
bottom             ``ahb_hready``        input      M5      x 166.332
bottom             ``ahb_hreadyout``     output     M7      x 166.416
bottom             ``ahb_hresp``         output     M5      x 166.428
bottom             ``ahb_hsel``          input      M5      x 166.524
bottom             ``ahb_hsize[2:0]``    input      M5, M7  x 166.544 to 166.672, bit 0 first
bottom             ``ahb_htrans[1:0]``   input      M5, M7  x 166.716 to 166.8, bit 0 first
bottom             ``ahb_hwdata[31:0]``  input      M5, M7  x 166.812 to 168.54, bits interleaved with other pins
bottom             ``ahb_hwrite``        input      M7      x 168.592
bottom             ``fab_clk``           input      M5      x 169.212
bottom             ``fab_rst_n``         input      M7      x 169.232
bottom             ``scan_in[8:0]``      input      M5, M7  x 169.308 to 169.884, bits interleaved with other pins
bottom             ``scan_out[8:0]``     output     M5, M7  x 169.36 to 170.364, bits interleaved with other pins
bottom             ``test_mode``         input      M5      x 169.404
bottom             ``scan_en``           input      M7      x 169.488
bottom             ``core_rst_n``        input      M7      x 170.384
bottom             ``core_clk``          input      M5      x 170.46
bottom             ``pix_data[63:0]``    input      M5, M7  x 170.512 to 174.096, bits interleaved with other pins
bottom             ``pix_sof``           input      M5      x 171.996
bottom             ``pix_valid``         input      M7      x 172.048
bottom             ``pix_ready``         output     M5      x 174.108
notch, lower side  ``wake_irq``          output     M5      x 171.276
notch, lower side  ``wake_rules[3:0]``   output     M5, M7  x 171.28 to 171.468, bit 0 first
notch, lower side  ``vec_dx[4:0]``       output     M5, M7  x 171.536 to 172.812, bits interleaved with other pins
notch, lower side  ``vec_dy[2:0]``       output     M5, M7  x 171.664 to 171.792, bit 0 first
notch, lower side  ``vec_sad[13:0]``     output     M5, M7  x 171.852 to 173.328, bits interleaved with other pins
notch, lower side  ``vec_valid``         output     M7      x 172.176
notch, lower side  ``vec_bx[3:0]``       output     M5, M7  x 172.304 to 172.432, bit 0 first
notch, lower side  ``vec_by[3:0]``       output     M5, M7  x 172.524 to 172.688, bit 0 first
notch, lower side  ``vec_moving``        output     M7      x 172.816
=================  ====================  =========  ======  ======================================================

Supply pins (all on M9, vertical straps):

* ``VDD`` (power): 31 straps on M9, 1.6 um wide, left edges at x 6.2, 17, 27.8, 38.6, 49.4, 60.2, 71, 81.8, 92.6, 103.4, 114.2, 125, 135.8, 146.6, 157.4, 168.2, 179, 189.8, 200.6, 211.4, 222.2, 233, 243.8, 254.6, 265.4, 276.2, 287, 297.8, 308.6, 319.4, 330.2
* ``VSS`` (ground): 31 straps on M9, 1.6 um wide, left edges at x 4.2, 15, 25.8, 36.6, 47.4, 58.2, 69, 79.8, 90.6, 101.4, 112.2, 123, 133.8, 144.6, 155.4, 166.2, 177, 187.8, 198.6, 209.4, 220.2, 231, 241.8, 252.6, 263.4, 274.2, 285, 295.8, 306.6, 317.4, 328.2

The 177 bottom pins lie between x = 164.5 and 174.1 um, around the box's
centre line, where the pixel stream, the fabric and the test controller
reach the block. The 37 wake and vector pins lie within 3.1 um of the L's
inside corner, at y = 193.41. A microcontroller that fills the quarter has its lower edge
0.045 um above them, so its own pins for these signals face them there. A
smaller microcontroller leaves a routing channel along that edge.

Power
=====

``VDD`` and ``VSS`` are the block's only supply pins. Each is a set of
vertical M9 straps, 1.6 um wide, which the chip's M9 grid overlaps on the
same net. The straps of each net stand 10.8 um apart, 31 of each (``VDD``
with left edges at x = 6.2 + 10.8k, ``VSS`` at x = 4.2 + 10.8k), and those
right of the L's corner stop at y = 192.41. The chip's straps over the block
must lie on the block's straps of the same net or clear of them.

The figures below come from the sign-off command's ``power`` and ``ir``
checks (``report.json``) on the release build, with the activity of the
testbench's sustained workload at TT (0.7 V). The block's figure includes
the eight tiles, each counted with its own run's power (11.09 mW), and the
nine SRAMs at 5.9 to 6.0 mW each, as the drop analysis loads them.

========  ==============  ================  ==========  ======================
level     workload power  current at 0.7 V  drop share  static drop, VDD / VSS
========  ==============  ================  ==========  ======================
ofw_top   167.9 mW        240 mA            1.5%        1.06% / 1.03%
ofw_tile  11.09 mW        15.8 mA           0.5%        0.23% / 0.23%
========  ==============  ================  ==========  ======================

The two levels' drops add up to the block's 2% per rail, measured at its M9
pins with ideal supplies there. The top's own drop is 1.06% against its
share of 1.5% on the release's block, with M5 at 5.4 um and M8 and M9 at
10.8 um (``runs/ofw_top_ir.rst``). The chip's grid and package drops come
on top of these. The SRAM power is assumed, so the block's power and drop
are estimates.

Clocks
======

``core_clk`` (1.0 GHz) and ``fab_clk`` (250 MHz) are asynchronous to each
other, and both run at 100 MHz in scan shift. Each enters on the bottom edge
and is buffered inside the block, so the block adds an insertion delay
between its clock pin and its registers. Every port budget counts from the
mean arrival of the port's clock at the block's registers, as the
specification's budgets do, so the chip's tree must clock the registers that
exchange data with the block that much later than the block's clock pin.
For the chip's clock tree the block's clock pins are therefore sinks with
these delays:

========  ========  ========  ========  ===============================================
level     clock     SS        FF        reference register at SS
========  ========  ========  ========  ===============================================
ofw_top   core_clk  587.5 ps  344.7 ps  ``u_ref_window/store[782]``
ofw_top   fab_clk   260.1 ps  143.7 ps  ``u_regfile/phase_valid``
ofw_tile  core_clk  251.7 ps  140.3 ps  ``g_lane[5].u_lane/difference[1][19]``
========  ========  ========  ========  ===============================================

The delay is the mean over the level's registers at that corner, with 5%
OCV, measured from a clock pin driven by ``BUFx2_ASAP7_75t_R``. The budgets
themselves count from the register nearest that mean (the reference
register), whose early and late arrivals each SDC file gives as numbers.
Sign-off wants the port registers within 5% of the period of the mean, and
all 129 port registers of core_clk are, the worst at +44.3 ps at SS
(``u_intake/beat_data[13]``, ``make top-check-clock``). The Liberty
models carry the insertion in their arcs and, as ``min_clock_tree_path`` and
``max_clock_tree_path``, the earliest and latest sink without OCV. A chip
tree built to the latter would balance to the latest register, not to the
mean.

The block of commit 9fef31f, built after the release with rows added at
the clock pins' foot, and not from a clean folder
(``runs/build_9fef31f.rst``), moves these figures: core_clk 542.5 ps at SS and 328.3 ps at FF, fab_clk 254.8
and 153.1 ps, its port registers within 39.1 ps of the mean. ``make
handoff`` wrote its views and ``make handoff-check`` passed on them (the
Liberty within 1.65 ps of sign-off at every port); the rest of this
document gives the release's block.

Resets
======

``core_rst_n`` and ``fab_rst_n`` are active low, asserted asynchronously and
released through a synchronizer in their own domain. Each must stay low for
at least 20 ns while both clocks run, which is five fabric cycles and twenty
core cycles. They may be released in either order, each through its own
synchronizer. No port accepts a transfer while the logic behind
it is in reset. Every port changes only at an edge of its clock, also at a
reset. ``pix_ready`` falls at the second ``core_clk`` edge after
``core_rst_n`` falls (the third when the fall meets the first edge's setup
window), and ``ahb_hreadyout`` is high from the first ``fab_clk`` edge after
``fab_rst_n`` falls, while the fabric keeps the bus idle. Their behaviour in
detail is in the specification, *Clocks, resets and modes*.

Scan
====

Scan is full. Every flip-flop but the reset synchronizers is a scan flop,
and every clock gate takes ``test_mode`` on its test enable. In functional
operation ``test_mode`` and ``scan_en`` must be low. To shift, both are high
and both clocks run at 10 ns.

=====  =========  ==============  ====================================
chain  clock      flops           ports
=====  =========  ==============  ====================================
0-7    core_clk   3,177 to 3,181  ``scan_in[n]``, ``scan_out[n]``
8      fab_clk    431             ``scan_in[8]``, ``scan_out[8]``
=====  =========  ==============  ====================================

Core chain ``n`` passes through ``u_tile<n>``, and no chain mixes the two
clocks. A full load takes 3,181 shift cycles, 31.8 us at 100 MHz. The
lengths come from ``make scan-shift`` on the release's block, in which
every chain shifted correctly. The flow orders the chains by placement on
each build, so the lengths can differ by a few flops from one build to the
next.

Port timing budgets
===================

The budgets are the specification's, taken outside the block from the mean
clock arrival at its registers, with a ``BUFx2_ASAP7_75t_R`` driving each
input and 10 fF on each output. The minimum of every budget is 0.

==========================  ======  ========  ======  ======  ======================
ports                       clock   func, in  out     shift   reason
==========================  ======  ========  ======  ======  ======================
``pix_*``                   core    500 ps    500 ps  same    ISP downscaler
``ahb_*``                   fabric  1.8 ns    1.8 ns  same    fabric
``wake_*``, ``vec_*``       core              350 ps  same    microcontroller
``scan_in[7:0]``            core    100 ps            2.0 ns  tester
``scan_out[7:0]``           core              500 ps  2.0 ns  tester
``scan_in[8]``              fabric  1.8 ns            2.0 ns  tester
``scan_out[8]``             fabric            1.8 ns  2.0 ns  tester
==========================  ======  ========  ======  ======  ======================

Each core chain starts in its tile, up to 350 um from the bottom edge, and
ends in hub flops, so its input gets a nominal 100 ps in functional
operation and its output the budget of the other core pins. The previous
block, whose chains ran the other way, was timed with 500 ps and 100 ps
there. The resets are bounded by 1.0 ns from their pins to the
synchronizers, and every crossing between the clocks by one core period.

Timing views
============

Each level has a Liberty model at SS and at FF, each with a twin for min
analysis (``<level>_<corner>_min.lib``) that holds the earliest output
arrivals. In OpenSTA, for example:

.. code-block:: tcl

   read_liberty ofw_top_slow.lib
   read_liberty -min ofw_top_slow_min.lib

The setup and hold arcs of the models already hold the block's own 5% OCV.
The clock-to-output arcs are nominal, so the chip derates them with its
own cells (``set_timing_derate -early 0.95 -late 1.05``). The arcs assume the
budgets' driving cell on each input, and the chip's own driver delay into the
pin's capacitance is added by the chip's timer. Read this way, the models
give the sign-off slack at every port to within 1 ps (see the hand-off
document, *Liberty check*).

The SDC files, one for each mode and corner, time the block's netlist with
its SPEF as sign-off does, and need nothing but those and the libraries. The netlist with supply connections
(``<level>_powered.v``) is for LVS and power analysis. The SPEF is the one
extraction that sign-off reads at every corner, because ASAP7 has a single
set of RC rules.

SRAMs
=====

The nine SRAMs are the platform's ``fakeram_256x128`` (16.72 x 84 um, pins on
M4 on one side). The platform gives an abstract and a typical timing model,
but no layout, so their cells in the block's GDS are empty. The chip must put
real 256 x 128-bit single-port SRAMs of that footprint and pin placement in
their place. Every figure that rests on the SRAM model is an estimate: the
timing of paths to and from the SRAMs (their typical delays are derated by
10% at SS and FF), the block's power, in which each SRAM counts as 3 mW, and
the static drop, which takes the same 3 mW. No port path passes through an
SRAM, so the models' port arcs do not rest on it.

Inside the block, the abstract obstructs M1 to M4 over the whole SRAM. The
block's rows stop 2 um short of each SRAM, and its last route ran with M2
and M3 keep-outs 108 nm wide around each SRAM's outline, so that no wire
of the block on those layers comes nearer a real SRAM's edge.

What was run
============

``make handoff`` and ``make handoff-check`` in the release build (commit
fd1dc35, run by ``make signoff``) wrote every view of the block and the
tile. ``make handoff-liberty`` found the models in agreement with sign-off
at every port to within 0.61 ps at the block and 0.28 ps at the tile (788
and 1,308 port checks), and its bad input failed. The
integration check passed: the stand-in of 170.262 x 193.455 um sits in the
upper right quarter of the 340.524 x 386.91 um box, 0.045 um above the
band, with 177 bottom and 37 notch pins on their edges, and the GDS holds
no mask shape in the quarter. Each bad input failed.

Not run: a chip-level placement, route, LVS or DRC, and timing of the
models in a timer other than OpenSTA.

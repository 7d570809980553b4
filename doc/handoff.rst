==========================
Nowcast-OFW hand-off views
==========================

The chip top receives both hardened levels, the block ``ofw_top`` and the
search tile ``ofw_tile`` that it contains eight times. ``make handoff`` writes
each level's views from its routed results into ``build/handoff/<level>/``,
beside a generated ``MANIFEST`` that lists every file, its source and its
SHA-256. The block's GDS already contains the tile's layout, and its LEF and
timing models stand alone. The tile's views serve flat timing and checks of
the block's netlist, which instantiates ``ofw_tile``. Note that the nine SRAM
cells in the block's GDS are empty, because the platform's
``fakeram_256x128`` has an abstract and a typical timing view but no layout.

The tile's hand-off LEF obstructs M1 to M6, where the tile routes. The top's
own flow reads another abstract of the tile, with M6 left out, because the
global router also closes the layer above a macro's highest obstruction and
would lose M7 over the tiles. That one stays in the top's flow.

Hand-off views
==============

=======================  =====  ===========  ======================================================
file                     level  corner/mode  how it is made
=======================  =====  ===========  ======================================================
``<level>.gds``          both                copy of the level's ``6_final.gds``
``ofw_top.lef``          block               ``write_abstract_lef -bloat_occupied_layers`` on
                                             ``6_final.odb``, each layer's obstruction cut to the L
                                             (``flow/ofw_top/handoff_lef.tcl``)
``ofw_tile.lef``         tile                ``write_abstract_lef -bloat_occupied_layers`` on
                                             ``6_final.odb``, obstructed on M1 to M6
                                             (``flow/ofw_tile/handoff_lef.tcl``)
``<level>_slow.lib``     both   SS           ``write_timing_model`` on ``6_final.odb`` and
                                             ``6_final.spef``, SS libraries only
``<level>_fast.lib``     both   FF           the same with FF libraries only
``<level>.v``            both                copy of ``6_final.v``
``<level>.spef``         both                copy of ``6_final.spef``
``<level>_func.sdc``     both   func         copy of ``constraints/<level>_func.sdc``
``<level>_shift.sdc``    both   shift        copy of ``constraints/<level>_shift.sdc``
=======================  =====  ===========  ======================================================

Timing models
-------------

Each model is written in its own OpenROAD session with one corner loaded,
because with several corners in a session the fast model gets the slow
clock-to-output. The session reads that corner's cell libraries, and for the
block also the tile's model of that corner and the SRAM's single typical view,
which the block's constraints derate. The clocks are propagated through the
routed tree (``::clock_tree_built`` is set before the constraints are read),
and every loaded net must carry extracted parasitics, so the block's model
can't be written before its SPEF exists. Both levels share
``flow/common/timing_view.tcl``, and the tile's own ``flow/ofw_tile/views.tcl``
is the same script that writes the views the top is built with. The
hand-off copy of the tile's model must be identical to those views, or
``make handoff`` stops.

The models are written from the functional constraints with
``set_driving_cell`` removed. The model would otherwise add the clock port's
driving cell to every arc, about 25 ps, and the chip top would read hold at
the block better than it is.

Constraints
-----------

The SDC files are the project's constraints by mode, unchanged. ``func``
holds ``test_mode`` and ``scan_en`` at 0 and ``shift`` holds both at 1. The
flow itself frees both inputs (``free_test_inputs.tcl``), so that repair sees
the shift paths and the clock gates' test enables at once. Its
``6_final.sdc`` carries that state, and is therefore not handed off. Both
SDC files source ``/opt/signoff/sdc.tcl``, which gives ``at_mean_arrival``
for the port budgets, so the chip top needs that file where it reads them.

The L in the LEF
================

The block is an L whose notch, the upper right quarter of the bounding box,
holds the sensor-hub microcontroller. The notch's corner comes from
``flow/ofw_top/plan.tcl``, as in the floorplan (specification, *Floorplan*).
With the current plan the bounding box is 340.524 x 369.63 um and the notch
lies at x > 170.262 and y > 193.41.

The LEF keeps ``SIZE`` at the bounding box, as LEF requires, and describes
the L by its obstructions alone. On every layer, implants and M1 to M9, the
obstruction is two rectangles, the band under the notch (y < 193.41, full
width) and the arm beside it (x < 170.262). Nothing of the block lies in the
notch, and the pins stay where the layout has them, on the bottom edge and on
the notch's inner edges.

LEF 5.8 also offers an ``OVERLAP`` obstruction, a polygon of the true outline
that a placer uses for overlap. We leave it out. The platform's tech LEF has
its ``OVERLAP`` layer commented out, and OpenROAD then drops the whole
``OBS`` section of a macro that names that layer (``ODB-0176`` undefined
layer), so the block would reach the chip top with no obstructions at all.
With the layer defined, OpenROAD reads the polygon, but its
``check_placement`` still ignores it, and a chip top would need its own copy
of the tech LEF to read it.

The chip top must place the microcontroller as a fixed macro by location.
A placer that judges macros by their ``SIZE`` rectangle would report an
overlap, and OpenROAD's ``check_placement`` does not compare macros with each
other at all. It passed a stand-in placed over ``u_tile0``.

Check
=====

``make handoff-check`` reads the platform's tech and cell LEFs, the block's
LEF and a stand-in for the microcontroller (``tests/cases/ofw_mcu_standin.lef``,
160 x 166 um, which is the notch less at least 5 um on each side). It makes a
chip-top die, places ``ofw_top`` at (20, 20) and the stand-in 5 um inside the
notch, and compares the geometry in odb. The check fails when a pin or
obstruction of the block lies under the stand-in, when the stand-in is not
inside the block's bounding box (where only the L's shape can keep them
apart), or when the block has no obstruction spanning its outline on any of
M1 to M9. The last case catches a LEF whose obstructions were dropped on
reading.

The same check then runs with the stand-in moved 20 um to the left, over the
arm (``tests/cases/check_handoff_standin_on_arm.tcl``), and must fail.

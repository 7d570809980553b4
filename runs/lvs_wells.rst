============================
Block LVS: untied tile wells
============================

The last whole sign-off run of ofw_top failed one lvs item, and the tile's
own run passes the same item on the same tile GDS:

.. code-block:: text

   fail wells: 1072 n-wells reach no tap (fill every row): 38.07,275.67 um,
        126.198,275.67 um, 126.198,299.97 um, 126.198,301.05 um,
        126.198,302.13 um and 1067 more
   note: traced to their pins, and not checked inside: ofw_tile

We read the block's merged GDS (the same file as its final GDS) and the
tile's final GDS with KLayout's Python module, and the masters that the
check lists for each database in its layout export. The item was then run
again alone on the same database and GDS
(``signoff run signoff/ofw_top.toml --only lvs -D top=<copy of the base
results>``). It gave the same 1072 wells and the same five places, as an
open item, in 338 s.

What the GDS holds
==================

Every reported place lies inside a tile, on the well of a full row. The
point is the centre of the well, which runs the whole row of the tile from
x = 1.08 to 75.06 um.

================  =======================  ===================  ===========================  ================
point (um)        path in the block GDS     tile-local point     cells drawing the well        taps on the well
================  =======================  ===================  ===========================  ================
38.07, 275.67     ofw_top, u_tile4 (FS)     38.07, 5.67          DECAPx6_ASAP7_75t_L,          6 of
                                                                 DECAPx10_ASAP7_75t_R          TAPCELL_ASAP7_75t_L
126.198, 299.97   ofw_top, u_tile7 (FS)     38.07, 69.39         SDFHx1_ASAP7_75t_L,           6 of
                                                                 DECAPx10/x2_ASAP7_75t_SL      TAPCELL_ASAP7_75t_L
================  =======================  ===================  ===========================  ================

The well layer (1/0) is drawn at both places, and the six tap cells on
each well hold their well, active, select and LVT (98/0) shapes. The merge
keeps the tile as the cell ofw_tile, placed eight times with its instance
names, and flattens or renames nothing (no cell came in as ``NAME$1``).

=============================  ==============  ==============
ofw_tile                       tile's GDS      block's GDS
=============================  ==============  ==============
masters in the cell            179             179
instances in the cell          312,056         312,056
TAPCELL_ASAP7_75t_L instances  824             824
shapes of the cell itself      same            same
tile's n-wells, merged         137             137 in each copy
n-wells touching a tap         137             137 in each copy
=============================  ==============  ==============

Counted over the whole block, the 2,580 n-wells all touch a tap when the
tap cells inside the tiles count. With the hub's 7,793 taps alone, 1,096
wells (137 in each of the eight tiles, all inside the tiles) touch none.

Cause
=====

The check takes its tap cells from the masters that the block's own
database places. For ofw_top that list holds TAPCELL_ASAP7_75t_R (7,793)
and ofw_tile, but no TAPCELL_ASAP7_75t_L, which only the tiles place (the
tile's primary threshold is LVT, the hub's RVT). The tile's run lists
TAPCELL_ASAP7_75t_L (824) and passes. The check collects wells and logic
cells from the whole hierarchy, tiles included, but counts as taps only the
cells of those masters. We read this in the ASAP7 lvs code of the
installed sign-off command and did not change it. The 24 tile wells that the check leaves out of the 1,096 presumably
hold no cell that the check counts as logic. That was not verified.

So the tap master that the hub places decides what the check sees, and
the two levels used different ones for no reason of their own: the
platform takes the tap of each level's primary threshold. The hub now
places the tiles' tap, TAPCELL_ASAP7_75t_L (``TAP_CELL_NAME`` in
flow/ofw_top/floorplan.mk). A tap has no logic, and the hub mixes RVT, LVT
and SLVT cells already, so nothing else changes. In the next whole sign-off
run of the block (``top_route_quarter.rst``) lvs passed, wells included,
and the row was removed.

Note that every standard cell the tile uses is stored in the block's GDS
with each shape twice (169 of 169 cells, the tap too). The merge reads the
platform's cell GDS first and the tile's GDS (``TILE_GDS``, passed through
``ADDITIONAL_GDS``) after it, and KLayout adds the second copy's shapes to
the same cell. Each copy is the platform's cell shape for shape, and drc,
gds/cells and the rest of lvs pass, so this was left as it is.

Not checked: the other 1,067 reported places one by one.

=====================
Top static IR drop
=====================

The hub of ofw_top is fed by a mesh of M9 and M8 straps at 21.6 um, M7 at
10.8 um over everything but the notch, and M6 and M5 straps at 10.8 um that
reach the M1 and M2 rails through V2 to V4 stacks. The tiles take their
supply from M7 onto their own M6 straps, and each SRAM has its own M5 grid
over its M4 rails. The block's sign-off run (``signoff run
signoff/ofw_top.toml``, routed top dx20 with the 27 um lower channel, die
340.52 by 369.63 um) feeds each net over its M9 pins and reports:

.. code-block:: text

   Net              : VDD
   Total power      : 1.68e-01 W
   Worstcase IR drop: 1.38e-02 V
   Percentage drop  : 1.97 %

   Net              : VSS
   Worstcase IR drop: 1.40e-02 V
   Percentage drop  : 2.00 %

The top's share of the drop is 1.5% (10.5 mV). The worst terminal is at
(115.4, 79.9) um, in the lower hub channel just above u_tile1, and both nets
peak there.

.. figure:: ofw_top_ir_drop.png

   Static drop per terminal from the sign-off run above, VDD left and VSS
   right, 1 um per pixel, worst terminal marked in red. Tiles and SRAMs are
   drawn at the drop of their single terminal, the notch is hatched and grey
   means no cell. Made by ``scripts/ir_map.py``.

The figure is made again with::

   python3 scripts/ir_map.py build/signoff/ofw_top/ir/VDD.voltage.csv \
       build/signoff/ofw_top/ir/VSS.voltage.csv \
       --def build/signoff/ofw_top/layout/final.def \
       --lef build/ofw_tile/views/ofw_tile.lef \
       --lef $FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef \
       --out runs/ofw_top_ir_drop.png

Drop by level
=============

We ran the sign-off's own analysis script (same database, instance powers,
layer resistances and sources) with one level's resistance 10% up and 10%
down, 26 runs for VDD. The difference gives each level's share R dV/dR.
Because the drop scales with all resistances together, the shares add up to
the whole drop: 13.83 mV against the 13.78 mV of the plain run. The band is
the hub cells within x 80 to 160 um and y 60 to 190 um, and the tile figure
is the mean of the eight tile terminals.

==========  =========  ===========  ==========  ============  ==================
level       peak (mV)  band, mean   band, 90%   tiles, mean   peak, recommended
==========  =========  ===========  ==========  ============  ==================
M1          1.56       0.17         0.33        0             1.30
V1          1.23       0.11         0.23        0             1.09
M2          2.38       0.27         0.52        0             1.99
V2 to V4    0.88       0.33         0.50        0             0.41
M5          5.43       1.31         2.50        0             3.44
V5          0.23       0.25         0.32        0             0.12
M6          0.69       0.72         0.94        4.39          0.69
V6          0.08       0.10         0.13        0.11          0.09
M7          0.76       1.18         1.57        1.10          0.55
V7          0.04       0.05         0.07        0.09          0.02
M8          0.51       0.68         0.86        1.29          0.11
V8          0.04       0.05         0.06        0.08          0.01
M9, V9      0          0            0           0             n/a
sum         13.83      5.22         8.03        7.07          9.81
plain run   13.78      5.21         8.00        7.06          9.79
==========  =========  ===========  ==========  ============  ==================

The last column is the recommended grid below. Setting one level's
resistance near zero instead overstates the lateral layers, because an ideal
rail then joins the whole row: with ideal M1 the peak fell to 2.8 mV, with
ideal M5 to 8.0 mV, and with ideal V5, V6, V7 or V8 it stayed between 13.56
and 13.74 mV.

Cause
=====

At the peak 11.5 of the 13.8 mV is in the rails, the stacks and M5, and only
2.3 mV lies from V5 up to the M9 sources. The rows of the lower channel begin
about 2.1 um above u_tile1 (y 78.5 um), and the M5 straps begin with them.
The channel's lowest M6 pair lies at y 77.2 to 77.9 um, just below the M5
ends, so the first M5 to M6 via is at y 88.6 um (VDD). The bottom 10 um of
every M5 strap in the channel is fed from its upper end only, and its rails,
10.8 um between stacks, carry the densest cells of the channel. The M8 and M9 pitch
does little there. It matters in the band, where M7 and M8 hold 1.9 of the
5.2 mV mean, and at the tiles, whose 7.1 mV is mostly M6 (4.4 mV). Over a
tile M6 is the tile's own pin straps, so the top can shorten only the M7 and
M8 part of it.

Grid variants
=============

Each variant removed the VDD and VSS special wires and pins from a copy of
the sign-off's final database, rebuilt the grid with pdngen from a changed
copy of the committed pdn.tcl, and ran the sign-off's analysis script on it
with the same powers and resistances. The sources are the variant's M9 pins,
which is how the sign-off takes them. A control rebuild with the committed
pdn.tcl gave the same voltage to the microvolt at all 156,355 terminals.

=================================  ============  ============  ==============  ==========  ==========
grid                               VDD mV (%)    VSS mV (%)    VDD worst at    band mean   tiles mean
=================================  ============  ============  ==============  ==========  ==========
committed (sign-off run)           13.78 (1.97)  14.01 (2.00)  115.4, 79.9     5.21        7.06
M8, M9 at 10.8                     13.06 (1.87)  13.45 (1.92)  115.4, 79.9     4.04        4.65
M5 0.216                           10.56 (1.51)  10.78 (1.54)  115.4, 79.9     4.27        7.06
M8, M9 at 10.8, M5 0.216           9.79 (1.40)   10.17 (1.45)  115.4, 79.9     3.09        4.65
M8, M9 at 10.8, M5 0.312           8.58 (1.23)   9.04 (1.29)   115.4, 79.9     2.78        4.65
M5 at 5.4                          8.44 (1.21)   not run       236.5, 193.3    3.90        7.06
M8, M9 at 10.8, M5 at 5.4          7.16 (1.02)   7.15 (1.02)   116.2, 79.9     2.70        4.65
M8, M9 at 10.8, M6 at 5.4          7.40 (1.06)   8.28 (1.18)   115.4, 79.9     1.93        4.65
M6 offset 2.904                    11.96 (1.71)  not run       174.1, 76.7     4.80        7.07
M8, M9 at 10.8, M6 offset 2.904    11.39 (1.63)  not run       174.1, 76.7     3.63        4.65
tile halo 1 um                     11.61 (1.66)  not run       177.9, 106.9    4.93        7.07
=================================  ============  ============  ==============  ==========  ==========

Band and tile figures are VDD, in mV. The denser M8 and M9 mesh removes most
of the M8 share and a third of the tiles' drop, but it leaves the channel's
M5 and rails as they are, so on its own it stays at 1.9%. Moving the M6
straps up by 1.4 um gives the channel's M5 a via at its lower end (with the
M8 and M9 change the old peak falls to 6.5 mV), but the short M5 strap
between u_tile1 and u_tile2 then loses its M6 and a new peak of 11.4 mV
appears there. A 1 um tile halo lowers the old peak to 8.2 mV and moves the
worst terminal to (177.9, 106.9) um, under u_sram1. M7 is already at
0.544 um, the widest single width of its table, so it has no wider variant.
More V5 or V6 cuts can gain at most their share (0.2 and 0.1 mV at the peak).

Routing cost
============

M8 and M9 carry no signals. On M5 (0.048 um tracks, 225 in each 10.8 um) a
VDD and VSS pair of 0.12 um straps blocks about 8 tracks. At 0.216 um it
blocks 12 (4 more, 1.8% of the layer), at 0.312 um or at a 5.4 um pitch 16,
and the 5.4 um pitch also doubles the V2 to V4 stacks on M3 and M4. Halving
the M6 pitch would take 24 of M6's 169 tracks in each 10.8 um instead of 12,
on the layer that overflowed in the lower channel before it was widened. The
sign-off layout's global route used 15.1% of M5, 21.9% of M6 and 4.0% of M7.

Grid taken
==========

Two grids came under the 1.5%. M8 and M9 at 10.8 um with M5 at 0.216 um,
the M5 width of the kit's own power via rule (M5_M4widePWR0p864), measured
9.79 mV (1.40%) on VDD and 10.17 mV (1.45%) on VSS, which leaves 0.33 mV on
VSS at a peak that sits on a few dense cells. M8 and M9 at 10.8 um with M5
at 5.4 um measured 7.16 mV (1.02%) on both nets. We took the second. Its
via stacks are those of the grid that passed DRC, only twice as many, and it
leaves 3.3 mV for a placement that is about to change. It costs 8 more M5
tracks in each 10.8 um (3.6% of the layer) and twice the V2 to V4 stacks on
M3 and M4, which the next global route has to show it can afford. The top
lines of pdn.tcl became:

.. code-block:: tcl

   add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
   add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.504
   add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 3.0
   add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 5.0
   add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 5.0

The connects, the tile grid and the SRAM grid stay as they are.

Not checked
===========

The variant grids were built on the routed database, so no variant was
routed, and spacing to signal wires, DRC and timing were not checked. The
level breakdown ran for VDD only, and VSS peaks at the same place. The die
will grow to 386.91 um (17.28 um more in the hub under u_tile4 and
u_tile5), which these runs do not include. It does not touch the lower
channel, but the drop has to be measured again on the new layout.

===========================================
Flat timing of the top with its eight tiles
===========================================

``make flat-timing`` times the hub and all eight tiles as one design in
OpenSTA. Each session reads the top's final netlist and the tile's, links
``ofw_top`` flat, reads the top's SPEF and then the tile's SPEF once for each
instance (``read_spef -path u_tileN``), and reads the top's SDC of its mode
with ``::clock_tree_built`` set, so that the clocks are propagated and the
port budgets count from the mean clock arrival. A session holds one mode and
one corner: SS Liberty for setup, FF for hold, with both checks reported at
both corners. Two corners in one session would need every SPEF read once for
each corner to time the fast corner right, so they would save only the
netlist read, and one corner a session is also how sign-off times. The four
sessions (func and shift at SS and FF) run two at a time on one thread each,
since reading the eight tile SPEFs takes half of a session on a single
thread. The inputs are the make variables ``FLAT_TOP_NETLIST``,
``FLAT_TOP_SPEF``, ``FLAT_TILE_NETLIST`` and ``FLAT_TILE_SPEF``, which default
to the final results of both flows.

``scripts/flat_timing_check.py`` then reads each session's summary and
reports and fails on any of these:

* a missing input, a session that stopped, or a line or report it can't read,
* a loaded net without parasitics, or one that is only partly annotated,
* negative setup or hold slack anywhere in the design,
* a path between a hub register and a tile register, in either direction,
  with negative slack or not timed as a register check of exactly one cycle
  (capture edge within a quarter period of one period for setup, of zero for
  hold), as the specification's latency table allows one cycle for each
  crossing (*Nowcast-OFW specification*, section Latency),
* a tile without paths in both directions in func, or without the chain into
  it in shift,
* a path between ``core_clk`` and ``fab_clk`` that fits no row of the
  specification's crossing table (same document, section Crossings), is not
  bounded by ``set_max_delay`` of 1,000 ps, or misses it, and a row without
  any path in func,
* anything from ``check_setup`` beyond the two reset inputs, which the SDC
  bounds by ``set_max_delay`` instead of an input delay.

Each crossing row is matched by its launch and capture registers. For
example, the configuration row in the fabric-to-core direction takes paths
from ``u_regfile/cfg_data`` or the request of ``u_cfg_tx`` into
``u_core_cross/cfg_held`` or the first stage of ``u_cfg_rx/u_req_sync``.

In shift the session takes the case analysis off ``test_mode`` again after the
SDC. OpenSTA passes no rising edge through an ICG whose test enable is held at
1, and 3,797 endpoints of the tile alone were untimed in shift with the case
in place. The session first confirms that ``test_mode`` reaches nothing but
the 171 ICG test enables. Those pins are then reported as unconstrained, and
the check allows exactly that in shift.

Routed run
==========

``make flat-timing`` on the routed top (flow of commit 77c5cc6, before any
ECO) and the routed tile (hold margin 25 ps), each level with its own SPEF.
Every crossing between the hub and a tile meets setup and hold at both
corners, and every clock-domain crossing meets its 1,000 ps bound. The
check fails on three hold paths that are not crossings:

.. code-block:: text

   flat_timing: FAIL func slow: worst hold slack -15.1 ps from pix_data[17] to u_intake/beat_data[17]$_DFF_P_/D
   flat_timing: FAIL func fast: worst hold slack -10.9 ps from pix_data[17] to u_intake/beat_data[17]$_DFF_P_/D
   flat_timing: FAIL shift fast: worst hold slack -4.0 ps from u_intake/high_half[10]$_DFF_P_/QN to u_sram7/u_mem/wd_in[74]

The first two are the input hold miss that sign-off also reports at FF:

.. code-block:: text

   FAIL  slack        hold/func/FF: -0.005067 ns, pix_data[17] to u_intake/beat_data[17]

The two tools read the same path 5.8 ps apart. The cells, wires and
parasitics of the path are the same in both; what differs is where the
input's budget starts. The SDC counts the pixel inputs' delays from the
clock pin of the register whose arrival lies nearest the mean arrival of
the registers it finds (``at_mean_arrival``, ``-reference_pin``). Sign-off
times the tiles as Liberty views and finds the hub's registers only; flat
timing finds the tiles' registers as well, which changes the mean and so
the reference pin, and the input data then starts earlier against the same
capture clock. We did not trace the two reference pins one against the
other. The third lies at an SRAM input in shift mode, whose clock gates are
open.

Quarter-notch run
=================

``make flat-timing`` on the routed top of ``top_route_quarter.rst`` before
its ECO (``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` on that run's
``6_final``) and the same routed tile: ``flat_timing: PASS, func and shift
at SS and FF``. The worst setup is +21.9 ps at SS and the worst hold +1.6 ps
at FF, the figure that sign-off gives on its own for the block at FF. The
hub-to-tile paths keep at least +103.9 ps of setup and +8.3 ps of hold, and
the tile-to-hub paths +497.8 ps and +6.1 ps.

=====  ======  =====  ====  ==============  =============  ==============  =============  ===============================  ===========
mode   corner  setup  hold  hub-tile setup  hub-tile hold  tile-hub setup  tile-hub hold  clock crossings (paths / slack)  unannotated
=====  ======  =====  ====  ==============  =============  ==============  =============  ===============================  ===========
func   slow    21.9   3.2   103.9           146.9          497.8           35.4           276 / 674.9                      0
func   fast    205.4  1.6   409.3           8.3            677.5           6.1            276 / 834.7                      0
shift  slow    674.9  35.4  9103.9          146.9          9497.8          35.4           276 / 674.9                      0
shift  fast    834.7  1.6   9409.3          8.3            9677.5          6.1            276 / 834.7                      0
=====  ======  =====  ====  ==============  =============  ==============  =============  ===============================  ===========

The same check on the earlier routed block (``top_route_dx20.rst``), before
the quarter notch and the tree balance:

=====  ======  =====  =====  ==============  =============  ==============  =============  ===============================  ===========
mode   corner  setup  hold   hub-tile setup  hub-tile hold  tile-hub setup  tile-hub hold  clock crossings (paths / slack)  unannotated
=====  ======  =====  =====  ==============  =============  ==============  =============  ===============================  ===========
func   slow    39.6   -15.1  68.3            220.9          474.4           76.7           276 / 685.3                      0
func   fast    228.8  -10.9  414.1           91.8           680.1           25.7           276 / 829.4                      0
shift  slow    685.3  20.5   9068.3          220.9          9474.4          76.7           276 / 685.3                      0
shift  fast    829.4  -4.0   9414.1          91.8           9680.1          25.7           276 / 829.4                      0
=====  ======  =====  =====  ==============  =============  ==============  =============  ===============================  ===========

Tiles in func mode, worst slack in ps (endpoints)

=======  =================  ================  =================  ================
tile     hub-tile setup SS  hub-tile hold FF  tile-hub setup SS  tile-hub hold FF
=======  =================  ================  =================  ================
u_tile0  167.5 (338)        91.8 (338)        627.4 (20)         38.5 (20)
u_tile1  183.5 (338)        97.9 (338)        677.1 (20)         27.6 (20)
u_tile2  171.4 (338)        116.2 (338)       598.1 (20)         58.5 (20)
u_tile3  75.3 (338)         184.1 (338)       474.4 (20)         125.9 (20)
u_tile4  120.8 (338)        127.2 (338)       630.5 (20)         29.5 (20)
u_tile5  209.1 (338)        105.0 (338)       651.3 (20)         25.7 (20)
u_tile6  123.9 (338)        141.6 (338)       493.1 (20)         47.2 (20)
u_tile7  68.3 (338)         133.8 (338)       599.7 (20)         37.6 (20)
=======  =================  ================  =================  ================

Clock crossings in func mode, set_max_delay of 1,000 ps, worst slack in ps

=============  ===================  =====  =====  =====
crossing       direction            paths  SS     FF
=============  ===================  =====  =====  =====
configuration  fab_clk to core_clk  112    811.3  907.5
configuration  core_clk to fab_clk  1      826.1  914.9
wake clear     fab_clk to core_clk  9      768.2  892.7
wake clear     core_clk to fab_clk  1      825.1  914.3
event records  core_clk to fab_clk  145    755.0  885.5
event records  fab_clk to core_clk  1      820.3  911.5
wake status    core_clk to fab_clk  5      732.0  875.2
core reset     core_clk to fab_clk  1      685.3  829.4
fabric reset   fab_clk to core_clk  1      789.8  894.2
=============  ===================  =====  =====  =====

Development run
===============

Before the top was routed, the run below was ``make
flat-timing-dev`` on the trial placement of the top with the routed tile of
the tile's own flow (25 ps hold margin). The top was placed against the
tile's earlier views, whose pins are the same. That mode writes the netlist
and placement-estimated parasitics from the placed database, leaves the clocks
ideal because the top has no tree, and always fails. The real target needs
the top's SPEF and propagated clocks and has no such mode.

=====  ======  ======  =====  ==============  =============  ==============  =============  ===============
mode   corner  setup   hold   hub-tile setup  hub-tile hold  tile-hub setup  tile-hub hold  clock crossings
=====  ======  ======  =====  ==============  =============  ==============  =============  ===============
func   SS      +47.1   +50.3  +229.4          +225.5         +546.3          +134.3         276, +746.9
func   FF      +225.3  -6.0   +447.5          +101.1         +737.9          +65.3          276, +879.2
shift  SS      +749.7  +50.3  +9,229.4        +225.5         +9,546.8        +135.4         276, +749.7
shift  FF      +879.2  -6.0   +9,447.5        +101.1         +9,738.0        +65.3          276, +879.2
=====  ======  ======  =====  ==============  =============  ==============  =============  ===============

Slack is in ps, and the last column gives the number of paths between the two
clocks and their worst slack. Every tile has 338 hub-to-tile endpoints (the
304 input registers at its edge, the first register of its scan chain, and 33
registers and clock gate enables that its reset input reaches) and 20
tile-to-hub endpoints, all timed as one cycle. Of the 13,241 drivers without
parasitics none has a load: they are unused adder outputs and the clock tree's
dummy loads inside the tiles, and unused input bits and their buffers at the
top. Each row of the crossing table had its paths and met its bound:

=============  ============  =====  ======  ======
crossing       direction     paths  SS      FF
=============  ============  =====  ======  ======
configuration  fab to core   112    +819.2  +912.7
configuration  core to fab   1      +824.4  +914.1
wake clear     fab to core   9      +802.6  +908.1
wake clear     core to fab   1      +831.1  +917.2
event records  core to fab   145    +746.9  +881.1
event records  fab to core   1      +827.8  +915.6
wake status    core to fab   5      +787.6  +898.8
core reset     core to fab   1      +762.5  +879.2
fabric reset   fab to core   1      +809.3  +907.7
=============  ============  =====  ======  ======

The only failure apart from the mode itself is hold at FF into the SRAM
address pins (``u_frame_store/sram_address[67]`` to ``u_sram8`` pin
``addr_in[3]``, -6.0 ps). The placed trial has had no hold repair yet. The
whole run took 3 min 35 s, each session about 95 s with ideal clocks. With the
clocks propagated through the placed top's unbuffered clock net, one func
session at SS took 175 s, 68 s of it in the SDC, whose mean-arrival helper
walks the clock pins of all 25,900 registers.

The worst hub-to-tile path is the tile reset, not a row bus:

.. code-block:: text

   Startpoint: tile_rst_n[0]$_DFF_P_
   Endpoint: u_tile3/u_best/best_dx[2]$_SDFF_PP0_
        4   91.9   97.1   47.6  173.0 v place10608/Y (BUFx6f_ASAP7_75t_L)
        6    7.7   65.7  374.1  547.2 v u_tile3/input2/Y (BUFx2_ASAP7_75t_SL)
                             229.4   slack (MET)

Synthesis merged the eight reset copies of ``ofw_top`` into one register,
``tile_rst_n[0]``, which now drives the reset input of every tile over the
whole floorplan. The RTL places one copy per tile by its pins. The specification
now states one register, with the reset net's timing (section Resets).

Bad input
=========

``make flat-timing-bad`` runs the func session at SS on a copy of the tile
SPEF in which every capacitance of the net at the tile's ``cur_last`` input
is multiplied by 400 (0.18 fF to 74 fF), made by
``tests/cases/flat_timing_heavy_crossing_net.awk``. The check must then fail
on a hub-to-tile setup path. On the inputs above it failed at all eight
tiles, for example:

.. code-block:: text

   flat_timing: FAIL func slow: hub_to_tile max slack -2547.9 ps from u_cur_row/cur_last[0]$_SDFF_PN0_/QN
      to u_tile3/u_align/step_last$_SDFF_PP0_/D, 2 endpoints of u_tile3 below zero

Without the top's files both targets fail at once on the missing input.

Not checked
===========

Both levels use the flow's one extraction of each, not sign-off's per corner
parasitics. In the flat session the SDC's mean clock arrival also counts the tiles'
registers, which sign-off, reading the tiles as macros, leaves out, so the
top's port paths are measured against a different reference register here.
The scan shift paths (SI) are timed in func as well, because the ASAP7 scan
flop's checks carry no condition on SE.

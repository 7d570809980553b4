==========================
Nowcast-OFW hand-off views
==========================

The chip top receives both hardened levels, the block ``ofw_top`` and the
search tile ``ofw_tile`` that it contains eight times. ``make handoff``
writes each level's views from its routed database into
``build/handoff/<level>/``, beside a ``MANIFEST`` that lists every file with
its source and SHA-256. What the chip team needs to place and time the block
is in the integration notes (*Nowcast-OFW integration notes*). This document
says how the views are made and how they are checked.

The databases are taken from make variables, ``HANDOFF_TILE_RESULTS``,
``HANDOFF_TOP_RESULTS`` and ``HANDOFF_TILE_VIEWS``, which default to the
flow's results, so a copy of a routed database can stand in for them. The
sign-off reports that the Liberty check compares with come from
``HANDOFF_TILE_SIGNOFF`` and ``HANDOFF_TOP_SIGNOFF`` (``build/signoff/<level>``),
and the constraints and sign-off configuration from ``HANDOFF_CONSTRAINTS``
and ``HANDOFF_CONFIGS``, so that an older run is compared with the files it
was signed off with.

Views
=====

==================================  ==========================================================
file                                how it is made
==================================  ==========================================================
``<level>.gds``                     copy of the level's ``6_final.gds``; the block's contains
                                    the tile
``ofw_top.lef``                     written from ``6_final.odb`` by
                                    ``flow/ofw_top/handoff_lef.tcl``: the L, M1 to M7
                                    obstructed, M8 straps, supply pins on M9
``ofw_tile.lef``                    ``write_abstract_lef`` of ``6_final.odb``, obstructed on
                                    M1 to M6 (``flow/ofw_tile/handoff_lef.tcl``)
``<level>_<corner>.lib``            timing model at SS (``slow``) and FF (``fast``),
                                    ``scripts/handoff_liberty.tcl``
``<level>_<corner>_min.lib``        its twin for min analysis, with the earliest output
                                    arrivals
``<level>.v``                       copy of ``6_final.v``
``<level>_powered.v``               ``write_verilog -include_pwr_gnd`` of ``6_final.odb``,
                                    with the same cells (``scripts/handoff_netlist.tcl``)
``<level>_<corner>.spef``           copy of ``6_final.spef`` for SS, TT and FF
``<level>_<mode>_<corner>.sdc``     constraints of ``func`` and ``shift`` at SS and FF, with
                                    every clock arrival as a number
                                    (``scripts/handoff_sdc.tcl``)
``<level>_clocks.tsv``              the clock arrivals that those SDC files count from
``MANIFEST``                        source and SHA-256 of each file, written by
                                    ``make handoff``
==================================  ==========================================================

Sign-off extracts the parasitics itself and reads one extraction at SS, TT
and FF, because ASAP7 has a single set of RC rules. Its extraction of the
previous block carries the same values as the flow's ``6_final.spef``, which
is therefore handed off for each corner.

The tile's LEF obstructs M1 to M6, where the tile routes, and its outline and
pins must equal those of the abstract the block was built with, or the
target stops. That abstract leaves M6 out, because the global router also
closes the layer above a macro's highest obstruction and would lose M7 over
the tiles, and stays in the top's flow.

Timing models
=============

Each model is written in its own OpenROAD session with only that corner's
libraries, and for the block the tile's view of that corner and the SRAM's
typical view. ``write_timing_model`` first writes the model from the
functional hand-off SDC without ``set_driving_cell``, as
``flow/common/timing_view.tcl`` does for the views the top is built with.
For the tile this model must be identical to those views, or ``make
handoff`` stops.

That model does not agree with sign-off. For the tile of the previous block
its port slacks were up to 38 ps better than sign-off's at SS, for three
reasons that we found by timing it against the routed netlist:

* ``write_timing_model`` leaves out the derates. The model written with the
  5% OCV in force is byte for byte the one written without.
* It takes every input with an ideal edge, while sign-off drives each port
  through the budgets' ``BUFx2_ASAP7_75t_R``, and the slower edge slows the
  first stages inside.
* A load set after the SPEF is read is not seen by the timer until the SPEF
  is read again, so a sweep of output loads in one session gives wrong
  tables.

``scripts/handoff_liberty.tcl`` therefore measures every arc again on the
routed netlist, with the hand-off SDC and its driving cells, and writes the
values into the model's own tables:

* A setup or hold arc is the worst slack from the input, rising and falling,
  with the derates, less the driving cell's delay that the chip's timer adds
  into the pin's capacitance (derated as the chip derates it). The chip does
  not derate a check arc, so these arcs carry the block's OCV.
* A clock-to-output arc is the nominal arrival at the output, at each load of
  its table, less the clock driver's delay. The SPEF is read again after
  each load. The table's loads become the pin's own capacitance plus the
  load outside, which is what the timer looks up. The chip derates these
  arcs with its own cells.
* A Liberty arc holds one value, and hold at an output needs the earliest
  arrival, while setup needs the latest. The model keeps the latest, and its
  twin ``<level>_<corner>_min.lib`` the earliest, for ``read_liberty -min``.

Arcs with no timed path, the clock tree attributes and the resets' arcs,
which come from ``set_max_delay``, keep their nominal values.

Constraints
===========

The project's constraints count each port budget from the register nearest
the mean clock arrival, which they find at run time by sourcing the sign-off
command's ``sdc.tcl``. The hand-off SDC files replace every such figure by a
number. ``scripts/handoff_sdc.tcl`` reads the mode's constraints on the
routed database at one corner, takes the reference register and its early
and late arrival, and rewrites each ``set_input_delay`` and
``set_output_delay`` on the clock port itself: an input arrives its budget
after the arrival (late for ``-max``, early for ``-min``), and an output must
leave its budget before it. Each figure's source is named in a comment, and
``set_propagated_clock`` is written out. The result needs no file of the
sign-off command, and there is one file per mode and corner, since the
arrivals differ between SS and FF.

Sign-off's reports give the same reference register and arrival in both
modes. In shift, with ``test_mode`` at 1, the timer finds no propagated clock
at some registers behind clock gates, the tile's reference register among
them, so the script reads the constraints with their case analysis last and
keeps each reference as the constraints find it. Timed on the routed tile at
SS, the shift file then gives sign-off's port slacks to within 0.02 ps, and
the functional files do so on both levels to within 0.05 ps.

The L in the LEF
================

The block's LEF is written from the database by
``flow/ofw_top/handoff_lef.tcl`` rather than by ``write_abstract_lef``. The
notch's corner comes from ``flow/ofw_top/plan.tcl``, as in the floorplan
(specification, *Floorplan*). The script stops if any instance, supply shape
or signal pin of the layout reaches into the notch. ``SIZE`` is the bounding
box, as LEF requires, and the L is given by its obstructions: on M1 to M7
the band under the notch and the arm beside it. M8 holds the block's supply
mesh, which is obstructed strap by strap. The supply pins are the M9 straps,
cut to the L, and nothing else is on M9, so the chip's grid can land on them.

LEF 5.8 also offers an ``OVERLAP`` obstruction, a polygon of the true outline
that a placer uses for overlap. We leave it out. The platform's tech LEF has
its ``OVERLAP`` layer commented out, and OpenROAD then drops the whole
``OBS`` section of a macro that names that layer (``ODB-0176`` undefined
layer), so the block would reach the chip top with no obstructions at all.

Checks
======

``make handoff-check`` runs both checks below, each first on the hand-off
views and then on every bad input of its own under ``tests/cases``, which
must fail.

Integration
-----------

``scripts/check_integration.tcl`` reads only the platform's tech LEF and the
block's hand-off LEF, as a chip top would. It takes the upper right quarter
of the LEF's bounding box, makes a stand-in microcontroller of exactly that
size, and places the block at (20, 20) and the stand-in in the quarter. It
fails on any pin or obstruction of the block under the stand-in, on
obstructions of M1 to M7 that do not span the bounding box (a LEF whose
obstructions were lost on reading), on a pixel, AHB-Lite, clock, reset or
test pin off the bottom edge, on a wake or vector pin off the notch's inner
edge, and on a supply pin that a chip M9 grid cannot reach (off M9, or under
an obstruction there).

========================================  =======================================
bad input                                 change
========================================  =======================================
``check_integration_standin_row_taller``  the stand-in one row (0.27 um) taller
``check_integration_pin_moved``           ``wake_irq`` moved to the bottom edge
``check_integration_supply_on_m8``        the ``VDD`` pin on M8
``check_integration_gds_wire_in_notch``   an M7 wire in the notch of the GDS
========================================  =======================================

``scripts/check_integration.py`` reads the block's and the tile's GDS with
the block's LEF. It fails when the layout reaches beyond the LEF's box, when
a shape on a layer of the PDK's layer map lies in the quarter, or when
``ofw_tile`` is not placed eight times or differs in its own shapes and
placements from the tile's GDS. Shapes on other layers in the quarter are
listed as notes.

Liberty check
-------------

``scripts/check_liberty_ports.py`` checks each level's models against
sign-off at the ports. In a fresh ``sta`` session it reads a model and its
twin, the driving cell's library and a wrapper netlist with one instance of
the level, and applies the specification's port budgets of the functional
mode, the ``[[timing.port]]`` entries of the level's configuration and
limits, with the first entry that matches binding. The budgets count from
the clock arrivals in ``<level>_clocks.tsv``, each input has its budget's
driving cell, each output its load, and the 5% OCV is applied as the chip
applies it. It then reports setup and hold at every port, at SS and FF.

Sign-off keeps the worst path of each endpoint in its reports
(``timing/func/<corner>/sta.tsv``). An output's path is always there, but an
input's is missing where a register-to-register path to the same endpoint is
worse, as for ``cur_valid`` of the tile. So each port is compared with
sign-off where sign-off lists it and with the routed netlist's own worst
path where it does not, and the routed netlist must agree with sign-off
wherever both have the port. The check fails when a model and its
reference differ by more than 5 ps. The bound is well under the margins that
the specification keeps at every port, 8 ps of hold and 30 ps of setup
uncertainty, and seven times the largest difference that the views showed on
the block before this one (0.67 ps), which comes from the output tables'
interpolation between loads. Each fault that we found in the first models
lay far outside it, at 10 to 100 ps. The
bad input ``check_liberty_hold_arcs_short`` takes 10 ps from every hold arc
of both models.

On the routed block of ``runs/top_route_quarter.rst`` and its tile, the
check gave the tables below (ps, the worst slack of each group, and the
largest difference of a port from its reference). They are ``make
handoff-liberty``'s output, pasted here. Where sign-off's list lacks a
port's worst path, the routed netlist's figure stands beside it, as for the
tile's ``cur_*`` setup.

=======  ===============  ======  =====  =====  ======  ========  ======  =====
level    ports            corner  check  count  model   sign-off  routed  apart
=======  ===============  ======  =====  =====  ======  ========  ======  =====
ofw_top  ahb_* (in)       FF      hold   43     28.0    28.0      28.0    0.04
ofw_top  ahb_* (in)       FF      setup  43     1745.6  1745.7    1745.7  0.02
ofw_top  ahb_* (in)       SS      hold   43     59.9    59.9      59.9    0.03
ofw_top  ahb_* (in)       SS      setup  43     1454.3  1454.2    1454.2  0.04
ofw_top  ahb_* (out)      FF      hold   32     118.9   118.9     118.9   0.05
ofw_top  ahb_* (out)      FF      setup  32     1689.6  1689.6    1689.6  0.10
ofw_top  ahb_* (out)      SS      hold   32     219.3   219.3     219.3   0.25
ofw_top  ahb_* (out)      SS      setup  32     1422.6  1422.6    1422.6  0.49
ofw_top  pix_* (in)       FF      hold   66     6.7     6.7       6.7     0.05
ofw_top  pix_* (in)       FF      setup  66     219.3   219.3     219.3   0.02
ofw_top  pix_* (in)       SS      hold   66     13.8    13.8      13.8    0.02
ofw_top  pix_* (in)       SS      setup  66     55.6    55.6      55.6    0.01
ofw_top  pix_ready (out)  FF      hold   1      179.7   179.7     179.8   0.05
ofw_top  pix_ready (out)  FF      setup  1      216.4   216.5     216.5   0.01
ofw_top  pix_ready (out)  SS      hold   1      311.1   311.1     311.1   0.01
ofw_top  pix_ready (out)  SS      setup  1      27.6    27.6      27.6    0.01
ofw_top  scan_* (in)      FF      hold   9      34.9    34.9      34.9    0.05
ofw_top  scan_* (in)      FF      setup  9      550.0   550.0     550.0   0.02
ofw_top  scan_* (in)      SS      hold   9      63.6    63.6      63.6    0.02
ofw_top  scan_* (in)      SS      setup  9      285.5   285.5     285.5   0.04
ofw_top  scan_* (out)     FF      hold   9      110.8   110.8     110.8   0.13
ofw_top  scan_* (out)     FF      setup  9      241.1   241.2     241.2   0.06
ofw_top  scan_* (out)     SS      hold   9      211.9   212.0     212.0   0.38
ofw_top  scan_* (out)     SS      setup  9      90.5    90.4      90.4    0.46
ofw_top  vec_* (out)      FF      hold   32     97.7    97.8      97.8    0.13
ofw_top  vec_* (out)      FF      setup  32     422.9   422.9     422.9   0.10
ofw_top  vec_* (out)      SS      hold   32     188.2   188.2     188.2   0.10
ofw_top  vec_* (out)      SS      setup  32     232.0   231.9     231.9   0.13
ofw_top  wake_* (out)     FF      hold   5      134.0   134.1     134.1   0.08
ofw_top  wake_* (out)     FF      setup  5      434.0   433.9     433.9   0.07
ofw_top  wake_* (out)     SS      hold   5      252.9   253.0     253.0   0.11
ofw_top  wake_* (out)     SS      setup  5      251.5   251.4     251.4   0.06
=======  ===============  ======  =====  =====  ======  ========  ======  =====

========  ===============  ======  =====  =====  =====  ========  ======  =====
level     ports            corner  check  count  model  sign-off  routed  apart
========  ===============  ======  =====  =====  =====  ========  ======  =====
ofw_tile  best_* (out)     FF      hold   20     81.7   81.7      81.7    0.25
ofw_tile  best_* (out)     FF      setup  20     293.7  293.7     293.7   0.28
ofw_tile  best_* (out)     SS      hold   20     168.0  168.0     168.0   0.22
ofw_tile  best_* (out)     SS      setup  20     172.0  172.0     172.0   0.27
ofw_tile  core_rst_n (in)  FF      hold   1      30.3   30.3      30.3    0.01
ofw_tile  core_rst_n (in)  FF      setup  1      206.6  206.6     206.6   0.02
ofw_tile  core_rst_n (in)  SS      hold   1      66.8   66.8      66.8    0.01
ofw_tile  core_rst_n (in)  SS      setup  1      34.5   34.6      34.6    0.02
ofw_tile  cur_* (in)       FF      hold   87     19.2   19.2      19.2    0.01
ofw_tile  cur_* (in)       FF      setup  87     231.0  297.4     231.0   0.02
ofw_tile  cur_* (in)       SS      hold   87     54.8   54.8      54.8    0.01
ofw_tile  cur_* (in)       SS      setup  87     69.9   168.2     69.9    0.02
ofw_tile  row_* (in)       FF      hold   216    28.2   28.2      28.2    0.01
ofw_tile  row_* (in)       FF      setup  216    293.4  293.4     293.4   0.02
ofw_tile  row_* (in)       SS      hold   216    75.8   75.8      75.8    0.01
ofw_tile  row_* (in)       SS      setup  216    162.2  162.2     162.2   0.02
ofw_tile  row_dy_ok (in)   FF      hold   1      22.7   22.7      22.7    0.00
ofw_tile  row_dy_ok (in)   FF      setup  1      326.6  326.6     326.6   0.02
ofw_tile  row_dy_ok (in)   SS      hold   1      59.4   59.4      59.4    0.01
ofw_tile  row_dy_ok (in)   SS      setup  1      233.7  233.7     233.7   0.02
ofw_tile  scan_* (in)      FF      hold   1      36.9   36.9      36.9    0.01
ofw_tile  scan_* (in)      FF      setup  1      307.3  307.3     307.3   0.01
ofw_tile  scan_* (in)      SS      hold   1      91.0   90.9      91.0    0.00
ofw_tile  scan_* (in)      SS      setup  1      197.6  197.6     197.6   0.02
ofw_tile  scan_* (out)     FF      hold   1      45.5   45.6      45.6    0.02
ofw_tile  scan_* (out)     FF      setup  1      357.5  357.6     357.6   0.11
ofw_tile  scan_* (out)     SS      hold   1      92.3   92.3      92.3    0.06
ofw_tile  scan_* (out)     SS      setup  1      300.4  300.3     300.3   0.08
========  ===============  ======  =====  =====  =====  ========  ======  =====

Runs
====

``make handoff`` and ``make handoff-check`` were run on the routed block of
``runs/top_route_quarter.rst`` (340.524 x 386.91 um) and its tile, after
their sign-off runs. Every view was written, and the tile's nominal models
equalled the views the block was built with. ``make handoff-liberty``
passed on both levels (largest difference 0.49 ps at the block, 0.28 ps at
the tile) and failed on its bad input (10.05 ps and 10.01 ps). ``make
handoff-integration`` passed on the block's LEF and GDS, and each of its
bad inputs failed. On the block before this one, the hand-off SDC files
were timed on the routed tile (both modes) and block (functional mode) and
agreed with sign-off's port slacks to within 0.05 ps wherever sign-off
lists the port; that was not repeated here.

=====================================
Top to GDS with the quarter notch
=====================================

Run on the flow of commit 5b4b7f9 and the RTL of commit 77c5cc6, eight
threads, with the routed tile's views. The outline is 340.524 x 386.91 um,
the grid has M5 at 5.4 um and M8 and M9 at 10.8 um, the hub places the
tiles' tap cell, the chains run through the tiles first, and the clock tree
is balanced on the built tree (``top_clock_tree.rst``). Synthesis,
floorplan and placement took about 25 minutes, the tree stage 6, global
routing 14, detailed routing 83 and the final report and GDS 8.

=======  ================  ===============  ==========  ========  =====  =========
stage    setup WNS at SS   hold at FF       clock slew  overflow  DRC    hold bufs
=======  ================  ===============  ==========  ========  =====  =========
cts      +18.8, TNS 0      +16.1            72.1 ps                      3,661
grt      +15.4, TNS 0      +19.3            88.6 ps     0                4,206
route                                                             0
final    +8.9, TNS 0       -5.2, TNS -20.3  68.3 ps                      4,206
=======  ================  ===============  ==========  ========  =====  =========

Clock slew is the worst at a register clock pin at SS, from the flow's
stage reports. Detailed routing went from 10,282 violations to 1,908,
1,431 and then to none.

.. code-block:: text

   [INFO FLW-0973] final: core_clk at 7825 hub registers: mean 591.9 ps, from 543.6 to 700.2 ps
   [INFO FLW-0974] final: u_tile5/core_clk arrival 336.2 ps, slew 252.1 ps
   [INFO FLW-0974] final: u_tile6/core_clk arrival 326.2 ps, slew 225.1 ps
   [INFO FLW-0974] final: u_tile7/core_clk arrival 328.3 ps, slew 231.0 ps

Sign-off of the routed database
===============================

``signoff run --only timing,clocks,electrical`` on this database:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 29 pins over; worst place9035/Y 0.3677 ns (at most 0.32)
   FAIL  clocks       port_skew/func/SS/core_clk: 0.096683 ns (at most 0.05),
                      u_vote/vec_sad[11]$_SDFF_PN0_/CLK at 0.6506, mean 0.554; 51 of 129 port registers over
   FAIL  clocks       slew/func/TT: 67.017 ps (at most 60), u_frame_store/sram_address[26]$_DFF_P_/CLK; 9 of 8258 pins over
   figures: setup_slack_ns=0.027631 hold_slack_ns=0.0016

Setup and hold pass at every corner and mode, and the scan ports have their
buffers. Four things remain, three of them in the clock tree's wires and
leaves:

* One leaf in the channel between u_tile4 and u_tile5 feeds the clock pins
  of u_tile5, u_tile6 and u_tile7 and the buffer of u_tile4, each about
  88 um away. The tree stage's check of the tile clock pins read the
  placement's estimate, and the routed edges came out at 225 to 252 ps.
* A leaf of SRAM address registers stood 75 um from its registers, held
  there by a dummy load of the tree, and its registers read 67 ps at TT.
* The registers on the port paths spread over 150 ps at SS. The output
  registers of u_vote sat 100 ps after their mean, because the balance of
  the tree stage aims every group at the mean of all the hub's registers,
  not at that of the port registers.
* 29 data pins, mostly placement buffers on long nets, read up to 368 ps at
  SS against 320 ps.

The whole sign-off run on this database passed 23 checks, DRC (47
minutes), LVS with the well taps, equivalence, the RTL match, gate-level
simulation, mutants, coverage, crossings, the static drop (1.08% on VDD,
1.06% on VSS) and the goals (131,752 um2 for the die). Its other failures
were rows of the pending list that no longer failed, and the record of
figures, which a run with ``--record`` writes again.

ECO stage
=========

``flow/ofw_top/eco.tcl`` works on the routed database and its SPEF, with
every placed cell locked:

* a repeater halfway along each clock feed longer than 40 um whose load
  sees more than 55 ps at SS (24 repeaters, among them the feeds of u_tile5
  to u_tile7 and of the SRAM address registers);
* for the port registers more than 35 ps from their mean, a leaf buffer of
  their own for each clock gate and 20 um square, fed from the branch of
  that gate whose arrival brings them nearest the mean (13 leaves, 86
  registers);
* ``repair_design`` for the data slews, and ``repair_timing -hold`` with a
  5 ps margin (108 hold buffers);
* legalization of the new and resized cells only, and routing of every net
  on them.

The first attempts failed in ways that the script now guards against. A
net named with escaped brackets was looked up by name and came back empty,
so the feeds keep the net object. A repeater halfway along one SRAM feed
fell on a macro and could not be legalized, so the halfway point now steps
back towards the driver until it is 3 um clear of any macro. The resizer
swapped 17 locked cells in place and left 9 overlaps, found only by the
placement check after a 50-minute route whose result was then lost; cells
whose master changes are now freed for legalization, the placement is
checked before routing, and the routed database is written before the
fill. That routing itself converged: 2,323 violations after the first
pass, 748, 727 and then none.

The first complete ECO run routed clean and its sign-off (``--only
timing,clocks,electrical``) read worse than the database it started from:

.. code-block:: text

   FAIL  slack        hold/func/FF: -0.017167 ns (at least 0), pix_data[12] to u_intake/beat_data[12]$_DFF_P_/D; 17 of 20058 endpoints miss
   OPEN  electrical   slew/func/SS: 33 pins over; worst u_reduce/result_sad[105]$_DFF_P_/D 0.4553 ns (at most 0.32), hold15565/Y 0.4524 ns
   OPEN  clocks       port_skew/func/SS/core_clk: 0.074126 ns (at most 0.05), u_intake/beat_data[19]$_DFF_P_/CLK at 0.6387, mean 0.5645; 86 of 129 port registers over
   OPEN  clocks       slew/func/TT: 63.814 ps (at most 60), u_frame_store/sram_address[45]$_DFF_P_/CLK; 4 of 8258 pins over

The long feeds were cured (the tile clock pins read 45 to 50 ps at SS), but
two faults of the script showed. Sign-off's port window is around the mean
of all the hub's registers (0.5645 ns here), and the script had aimed the
port registers at their own mean, 28 ps later, so it moved them the wrong
way. And the nets it made had no parasitics while it repaired, so its hold
buffers went in blind and some drove long wires. The script now aims at the
hub's mean and gives its new nets the placement's estimate with the SPEF
read back for the rest.

The second complete run, with both faults fixed, routed clean again (2,334
violations after the first pass, then 762, 737 and none) and read, with
``--only timing,clocks,electrical``:

.. code-block:: text

   FAIL  slack        hold/func/FF: -0.003507 ns (at least 0), u_intake/high_half[55]$_DFF_P_/QN to u_sram5/u_mem/wd_in[119]; 6 of 20058 endpoints miss
   OPEN  electrical   slew/func/SS: 23 pins over; worst u_reduce/result_sad[105]$_DFF_P_/D 0.4553 ns (at most 0.32), hold15581/Y 0.4524 ns
   FAIL  clocks       pending/port_skew/*: nothing fails under the pending row ofw_top:clocks:port_skew/*: remove the row
   FAIL  clocks       pending/slew/*: nothing fails under the pending row ofw_top:clocks:slew/*: remove the row

So the clock items are closed on that database: every port register lies
within 50 ps of the mean and every register clock pin within 60 ps at TT
(the flow's final report reads 55.4 ps at SS). What is left is a hold miss
of 3.5 ps at six SRAM write-data inputs and 23 slews at SS, the worst at
hold buffers that the ECO put on long wires while the new nets had only
estimated parasitics. Those need a further round of the same script on its
own result, and its DRC, LVS and the rest of sign-off were not run.

The block's database for sign-off and hand-off stays the routed one before
the ECO (``TOP_FINAL`` in ``flow/ofw_top/ofw_top.mk``), whose three misses
are listed in ``signoff/pending``. With that list, ``signoff run
signoff/ofw_top.toml --record`` on it ends:

.. code-block:: text

   SIGNOFF OPEN ofw_top (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

and wrote its figures into ``runs/signoff.csv``.

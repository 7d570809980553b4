=================================
Tile to GDS at NUM_DX = 20
=================================

Run on the flow of commit a7136f7, four threads, from the placed tile of the
placement record. A second run from the clock tree on gave the same final
database bit for bit.

The clock tree was built with clock wires estimated on M5 and a 60 ps slew
target. The flow then reads the SDC again with the tree built, frees the test
inputs once more (reading the SDC brings back their case analysis), and
repairs setup and hold with a 15 ps hold margin before legalizing. Global
route used adjustments of 0.45 on M2, 0.3 on M3 and 0.15 on M4 to M6.

=======  ================  =============  =================  ==========  ========  ===
stage    setup WNS at SS   hold at FF     skew, insertion    clock slew  overflow  DRC
=======  ================  =============  =================  ==========  ========  ===
place    +14.6, TNS 0      -0.3 (ideal)                                              
cts      +3.1, TNS 0       +14.9          73, 240 to 313     29.1 ps                 
grt      -4.6, TNS -18.0   +15.0          73, 247 to 320     33.7 ps     0          
route                                                                              0
final    +32.8, TNS 0      +4.6           74, 218 to 292     29.8 ps                 
=======  ================  =============  =================  ==========  ========  ===

Detailed route went from 5,584 violations to 964, 700, 10 and 0. The tree
added 1,091 hold buffers.

``signoff run signoff/ofw_tile.toml --only timing,layout`` on the final
database passed all 13 checks it ran (placement, grid, routing, parasitics,
electrical, slack, corners, clocks, constrained, exceptions, sdc, power, ir):

.. code-block:: text

   setup_slack_func_SS_ns 0.030133    hold_slack_func_FF_ns 0.006414
   clock_latency_ns 0.252   clock_skew_ns 0.040   clock_slew_ps 22.5
   power_mw 10.73   ir_drop_pct 0.233   utilisation_pct 59.0   placed_cells 27,549

The worst setup path at SS is ``core_rst_n`` into a clock gate's enable, the
worst hold path ``cur_dx_ok[9]`` into its input register. The hold margin of
6.4 ps is thin against the 4 to 6 ps by which flat timing at the top reads
worse than the block alone, so the next run raises the hold margin. DRC and
LVS were not run, and the top does not yet use these routed views.

Second run, hold margin 25 ps
=============================

Run on the flow of commit 4ac21bc from the floorplan on (the floorplan
inputs had changed since the first run), four threads for the tree and
routing. The only change of substance is the hold margin, 15 to 25 ps.

=======  ================  =============  ==========  ========  ===
stage    setup WNS at SS   hold at FF     clock slew  overflow  DRC
=======  ================  =============  ==========  ========  ===
cts      +1.7, TNS 0       +11.4          29.1 ps
grt      -3.6, TNS -15.3   +25.0          33.7 ps     0
route                                                           0
final    +6.7, TNS 0       +18.6          29.8 ps
=======  ================  =============  ==========  ========  ===

Detailed route went from 6,108 violations to 900, 624, 9 and 0 in 20
minutes. A whole ``signoff run signoff/ofw_tile.toml`` (all checks, DRC and
LVS included) passed every check but ``record``, which failed only because
``runs/signoff.csv`` did not exist yet:

.. code-block:: text

   setup_slack_func_SS_ns 0.03457   hold_slack_func_FF_ns 0.019186
   clock_skew_ns 0.0405   clock_slew_ps 22.6   ir_drop_pct 0.234
   drc_violations 0   lines_percent 100.0   branches_percent 100.0
   mutants_percent 90.0   control_mutants_percent 70.0
   placed_cells 29,539   utilisation_pct 61.6   power_mw 11.09

=================  ===========  ===========
figure             first run    second run
=================  ===========  ===========
setup at SS        +30.1 ps     +34.6 ps
hold at FF         +6.4 ps      +19.2 ps
placed cells       27,549       29,539
utilization        59.0%        61.6%
=================  ===========  ===========

The timing views for the top were written from this database, one corner a
session (SS, TT and FF), and the project's SLVT check reads 17.8% of the
tile's cells.

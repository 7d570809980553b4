=============================================
Hold after the last route: launch clock later
=============================================

The clean build of commit 9cb725b failed sign-off on hold at FF
(``runs/build_9cb725b_clean.rst``):

.. code-block:: text

   fail hold/func/FF: -0.015313 ns (at least 0), u_intake/high_half[28]$_DFF_P_/QN to u_sram1/u_mem/wd_in[92]; 45 of 20058 endpoints miss, by 0.236 ns in all

The threshold-voltage round, the flow's last step that changes the block,
read the same -15.3 ps and did not mend it:

.. code-block:: text

   [INFO FLW-0962] round 3: 60 paths under 3.0 ps, 101 swaps so far
   [INFO FLW-0960] swapped: fast setup 195.1 ps, hold -15.3 ps

Cause
=====

Flat timing's report of the worst path at FF (``make flat-timing``, same
database) has the launching register clocked at 285.5 ps and u_sram1's
clock pin at 386.4 ps: u_intake's high_half registers sit behind the high
clock gate, whose feed is sixteen LVT buffers, and they are clocked about
100 ps ahead of the SRAMs. The data side already holds five hold buffers
and an inverter, all RVT, so the round's first remedy, data path cells to
RVT, had nothing to swap. Its second, faster clock buffers ahead of the
capture register, looked for a pin named CLK, and an SRAM's clock pin is
``clk``; so no hold swap reached these 45 endpoints. Setup from the same
registers has 393.6 ps to spare at SS.

Fix
===

``flow/ofw_top/eco_vt.tcl`` (commit 57dfc97): a hold miss that the data
side cannot mend takes slower clock buffers behind its launching register,
LVT or SLVT to RVT, from the register's clock pin back and through clock
gates, sixteen cells at most, until the path meets the round's 3 ps margin.
Each swap stands only under the round's rule (no corner's worst setup or
hold below the margin and below what it was). The capture side follows as
before, and finds an SRAM's ``clk`` pin too. A swap between threshold
flavours keeps the footprint and pins, so no wire moves.

Result
======

The round ran again on the timing round's database of that clean build,
in its folder, with the new script, then the flow's report and GDS, then
``signoff run signoff/ofw_top.toml -j 4 --out build/signoff_vt_test``,
``make top-check-clock top-check-holds flat-timing``.

=================================  ==================  ==================
figure                             before (9cb725b)    after (57dfc97's
                                                       round)
=================================  ==================  ==================
round's swaps                      101                 54
round's end, SS setup / FF hold    +3.8 / -15.3 ps     +5.5 / +3.8 ps
sign-off slack                     FAIL, hold -15.3    PASS, 42 of 42
sign-off, setup SS / hold FF       +2.3 / -15.3 ps     +2.4 / +3.8 ps
sign-off verdict                   FAIL: slack,        FAIL: record
                                   record
flat timing                        FAIL, hold -15.3    PASS, hold +3.8
u_sram7 / u_sram8 from the mean    -71.4 / -67.4 ps    -39.1 / -35.1 ps
core_clk slew at SS                74.2 ps             74.1 ps
hold buffers                       6,113               6,113
=================================  ==================  ==================

The swaps that mend the 45 endpoints are ``clkbuf_3_0_0_u_intake/high_clk``,
``clkbuf_0_u_intake/high_clk``, ``clkbuf_eco_feed_3`` and
``delaybuf_84_core_clk`` to ``delaybuf_88_core_clk``, all to RVT. The
worst hold at FF is now on a scan input
(``u_scheduler/step_bx[0]`` to ``u_ref_window/g_tails.jit_tail[313]/SI``).
The record check fails since ``runs/signoff.csv`` holds the figures of an
older block (cell area 5,983.2 against 5,807 within 116, setup +2.4
against +27.6 ps within 20, wire 701,329 against 685,503 um). u_sram7 and
u_sram8 came about 40 ps later, into their window; which of the round's
RVT swaps on shared clock buffers did it was not traced. The clock slew at
``u_vote/u_buffer/g_slot[0].g_column[12].u_gate/u_icg/CLK`` is still over
the limit (74.1 ps at SS, 70.2 ps at TT), and no swap here aims at it.

This was a run on one database, the block of that clean build, not a build
of commit 57dfc97; its own clean build is recorded apart.

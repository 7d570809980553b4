=======================
Hold buffers at the top
=======================

The specification's Clocking targets allow under 2,000 hold buffers in the
block, one for four of the hub's 7,825 registers. The final block of commit
e0ec9fb had 4,616. ``scripts/hold_census.tcl`` (``make top-check-holds``)
counts them, follows each chain of hold buffers to the pin it feeds, and
times the worst hold path there at FF alone, with the test inputs free as
in the flow's repair.

Where they stand
================

The census on that block:

.. code-block:: text

   hold_census: 4616 hold buffers
   hold_census:  1869 reach a data input (D)
   hold_census:     647 capture minus launch clock 0..10 ps
   hold_census:     337 capture minus launch clock 10..20 ps
   hold_census:     224 capture minus launch clock 20..40 ps
   hold_census:     303 capture minus launch clock <0 ps
   hold_census:     231 launched from an input port
   hold_census:     372 clock groups u_ref_window/g_staging\[2\].u_gate/u_icg to u_ref_window/g_position\[2\].u_gate/u_icg
   hold_census:     176 clock groups u_ref_window/u_store_gate/u_icg to u_ref_window/g_position\[7\].u_gate/u_icg
   hold_census:   111 reach a fakeram_256x128 input
   hold_census:   501 reach a fakeram_256x128 input, through a gate
   hold_census:  2135 reach a scan input (SI)
   hold_census:     610 capture minus launch clock 0..10 ps
   hold_census:     341 capture minus launch clock 10..20 ps
   hold_census:     420 capture minus launch clock 20..40 ps
   hold_census:     628 capture minus launch clock <0 ps
   hold_census:     125 capture minus launch clock >=40 ps
   hold_census: 1027 hold buffers not needed by the present clocks with 20 ps kept at FF (estimate)
   hold_census: 2883 hold buffers not needed by the present clocks with 8 ps kept at FF (estimate)
   hold_census: FAIL, 4616 hold buffers, target under 2000

(excerpt; a chain that branches counts under its first end). Close to half
feed scan inputs, where the data path is a flop's output and a wire; 628 of
those sit on shifts whose capture clock now comes before the launch clock. The data inputs are mostly
u_ref_window's shifts from one clock gate's group into the next, and 612
chains end at SRAM inputs, whose model asks for hold at every corner.

Cause
=====

The flow's hold repair adds buffers and never takes one out. The tree stage
bought 3,698 of them against the tree as it stood then, with a margin of
20 ps on estimated wires. The ECO then moved leaves, fed the SRAMs and the
tiles from other branches and gave the port registers leaves of their own,
and the timing round repaired hold again on the extracted block with a
margin of 8 ps. The buffers that the old skews had needed stayed: with 8 ps
kept at FF, 2,883 of the 4,616 are not needed by the present clocks.

Attempts
========

#. The tree's balance (``runs/top_clock_tree.rst``): clock gates and leaves
   moved onto the branches nearest the hub's mean, the SRAMs fed from nearby
   branches, and the chains stitched by clock leaf after the tree. The tree
   stage then bought 3,698 buffers where it had bought 10,676, and the routed
   block had 4,127 (flow's final report, clean build of commit 105ee99).
   The ECO and its timing round added 489 more, 4,616 on the final block.
#. Taking out the buffers that the present clocks no longer need, in the
   timing round (``flow/ofw_top/eco_timing.tcl``), before its repair: along
   each chain of hold buffers in series, from the smallest delay up, a
   buffer went while the worst hold slack at the chain's output over SS, TT
   and FF kept the repair's 8 ps without it. The nets on both sides lost
   their wires and their extracted values and took the placement's
   estimate; the incremental global route was started after the removal,
   since it cannot follow a net whose wires lose a pin (GRT-0703 on the
   first try). ``remove_buffers`` takes the buffers' names as arguments: a
   try that passed them as one list took out every buffer of the block,
   10,216, the clock tree's too, and the script then checked that exactly
   the named buffers went. It ran on a copy of the clean build's ECO result
   (``6_eco_clean.odb``, the timing round's input), in a work folder of its
   own:

   ========================================  ===========  ==========  ==========
   timing round, this try                    hold bufs    setup, SS   hold, FF
   ========================================  ===========  ==========  ==========
   extracted, before                         4,564        -12.1 ps    -26.6 ps
   2,808 taken out                           1,756        -12.2 ps    -51.4 ps
   repaired (estimated new wires)            2,362        +10.7 ps    +8.1 ps
   ========================================  ===========  ==========  ==========

   The repair bought 606 back on 751 endpoints that the estimate put under
   8 ps. The route of the whole block then ended with six violations, all on
   ``tile_scan_out[7]``, u_tile7's scan output, which without its first hold
   buffer, 2 um right of u_tile5, was taken over u_tile5 on M4 to M6 (shorts
   with the tile's obstructions and with VSS). The round's first rerouting
   of that net left the same six, and the second was stopped at 201
   violations in its first pass, 20 minutes in, to free the machine. The
   same round with every chain at a macro pin kept whole, up to its repair
   only (no route), took out 2,615 and was left with 2,486 (hold +8.3 ps at
   FF, setup +10.7 ps at SS, both on estimated new wires). The change was
   not taken into the flow: its count still misses the target, and its
   route failed at a tile pin.
#. A smaller hold margin before routing. By the census, 1,856 of the final
   block's buffers are there because the tree stage and the repair after
   global routing keep 20 ps at FF where the timing round keeps 8
   (2,883 not needed with 8 ps kept, 1,027 with 20). The third clean build
   (commit c5a0730) placed the block; on a copy of its placement, in a work
   folder of its own, the flow's clock tree stage and global route ran with
   ``HOLD_SLACK_MARGIN=8`` on the command line and three threads, and the
   global route's report counted the endpoints by hold slack at FF with
   four added lines (``find_timing_paths -path_delay min -scenes fast
   -slack_max``, one call per limit). The build's own stages at 20 ps, on
   the same placement, are the comparison:

   ==============================  ==============  ==============
   same placement, commit c5a0730  margin 20 ps    margin 8 ps
   ==============================  ==============  ==============
   tree: endpoints repaired        2,028           931
   tree: hold buffers              3,632           1,798
   global route: endpoints         388             415
   global route: hold buffers      4,036           2,232
   hold WNS at FF, global route    +14.0 ps        +8.0 ps
   setup WNS at SS, global route   +1.0 ps         +4.5 ps
   ==============================  ==============  ==============

   At 8 ps, 620 endpoints lie under 14 ps and 1,703 under 20 ps after the
   global route. The block's worst hold slack fell by 18 to 22 ps from
   global routing to sign-off in earlier runs (``runs/runs.rst``), so the
   ECO would buy again on some of those. The count already misses the
   target after the global route (2,232), and nothing later in the flow
   takes a buffer out, so the try stopped there. It was not taken into the
   flow: it halves the buffers before routing, but it misses the target,
   and its cost in the ECO was not measured.

#. Hold delay cells in the tree stage. The platform's list of cells not to
   use bars every ``*xp*`` cell, and with them the hold cells ``HB1xp67``
   to ``HB4xp67``, each of which gives the delay of two or three buffers.
   On the placement of the build that follows the clock inputs' foot rows
   (``runs/top_clock_tree.rst``), the tree stage ran three times on the
   same tree (hub registers 601.0 to 709.1 ps at SS in each), the first in
   the build's folder at twelve threads, the others in a work folder of
   their own at three, with ``unset_dont_use`` on the named cells ahead of
   the stage's repair:

   ===================================  ===========  ==========  ==========
   tree stage, same placement           hold bufs    setup, SS   hold, FF
   ===================================  ===========  ==========  ==========
   platform's list, margin 20 ps        4,525        +9.4 ps     +19.8 ps
   HB1xp67 and HB2xp67, margin 20 ps    2,976        +9.4 ps     +18.2 ps
   HB1xp67 and HB2xp67, margin 8 ps     1,497        +9.4 ps     +7.5 ps
   ===================================  ===========  ==========  ==========

   The second went into the flow (commit 05d41eb): the two cells in the
   tree stage's repair only, at its margin of 20 ps, the later stages with
   the platform's list as before. Its global route passed with no overflow,
   setup +4.8 ps at SS, hold +18.2 ps at FF and 3,271 hold buffers. Its
   detailed route then stood at 30% of its first pass for 44 minutes, all
   twelve threads busy and 23 GB in use, where the release build's route
   took two minutes from 30 to 40% and 13 minutes for the whole pass:

   .. code-block:: text

      [INFO DRT-0195] Start 0th optimization iteration.
          Completing 10% with 0 violations.
          elapsed time = 00:01:03, memory = 12283.20 (MB).
          Completing 20% with 2729 violations.
          elapsed time = 00:02:10, memory = 15244.93 (MB).
          Completing 30% with 4355 violations.
          elapsed time = 00:02:34, memory = 15225.09 (MB).

   It was stopped, and the cells were barred again (commit a02e5cf),
   so that the build could finish in the session. The likely cause, not
   proven: HB1xp67 is four sites wide with its input and output 0.07 um
   apart on M1, and the tree stage puts up to five of them in series
   beside each other on u_ref_window's shifts. The trial did not reach the
   ECO, so its final count is not known. A margin of 8 ps before routing
   was not taken either, for the reason of the third attempt: the block
   loses about 20 ps of hold from global routing to sign-off, and the ECO
   repairs to 20 ps on the routed block, so the buffers that the tree stage
   saves there the ECO buys back.

What is left
============

The final block keeps 4,616 hold buffers against the target of 2,000
(``signoff/pending``). About 1,730 of them are needed by the present
clocks with 8 ps kept at FF, by the census's estimate: shifts between
u_ref_window's gated groups, which lie 15 to 50 ps apart, scan shifts
between leaves, and SRAM inputs. The rest were bought against earlier
skews and stay because the flow does not take buffers out. Taking them out
after the fact bought a fifth to a third of them back; those buys were not
traced (the new nets' estimated wires, and paths that pass two chains whose
budgets were both spent, are the likely causes). Keeping 8 ps instead of 20
before routing halves the buffers there, to 2,232 after the global route,
still over the target before the ECO's own repair. Three attempts have
missed the target. Below the 1,730 that the present clocks need, the count
can only fall with the clock structure: u_ref_window's gated groups brought
within a few ps of each other, and the scan chains ordered so that each
shift stays within one leaf.

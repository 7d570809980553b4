==============================
Clean build of commit 37d39e7
==============================

Commit 37d39e7 changed the hub's RTL: a wake clear sends the RECEIVED count
of its own write, and the intake and the fabric side take their reset at a
clock edge (``runs/reset_ports.rst``). No database of an earlier block was
at hand, so the block was laid out anew by the unchanged flow. The tile's
inputs did not change.

A clean clone of commit 6122f20, with an empty ``build/``, ran ``make -k
-j3 tile-views`` from 21:27 to 22:19 beside bench and mutant runs. The same
clone was then brought to commit 37d39e7 and ran ``make -k -j3 signoff``
from 00:46, at the Makefile's thread counts. The tile's stages were up to
date by content and were not run again. The clone was later brought to the
commits that change only documents, tests and checks, before the stages
that read them.

Verdicts
========

.. code-block:: text

   ofw_tile   SIGNOFF PASS ofw_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The tile's figures are those recorded before (setup +34.6 ps at SS, hold
+19.2 ps at FF, cell area 3,349.2 um2), and its record check passed. The
block had not reached sign-off when this record was written.

Stage times
===========

==============================  ========  =======  ==============================================
stage                           ended     minutes  note
==============================  ========  =======  ==============================================
tile to GDS and views           22:19     52       beside bench and mutant runs
tile, sign-off                  01:12     26       SIGNOFF PASS, 28 checks, beside the block
block, synthesis                00:48     2
block, floorplan                00:51     3
block, placement                01:08     17       beside bench runs
block, clock tree               01:16     8        -2.4 ps SS, +19.6 ps FF; 6,077 hold buffers
block, global route             01:47     31       no overflow; +5.9 ps SS, +17.7 ps FF;
                                                   6,615 hold buffers; beside CI
block, detailed route           04:03     136      first pass 16,339 violations, 1 left
block, final report and GDS     04:14     11       setup -7.0 ps SS, hold +5.4 ps FF
ECO, edits and full route       running   n/f
==============================  ========  =======  ==============================================

The clock tree stage reports core_clk at the 7,826 hub registers with a
mean of 653.8 ps at SS, from 608.3 to 767.9 ps, and the global route 671.3
ps, from 619.3 to 771.8 ps. The clean build of commit 57dfc97 had 4,374 and
4,880 hold buffers after the same two stages; this placement, from the new
netlist, buys 1,703 and 1,735 more. The cause has not been read from the
paths yet.

The detailed route began at 01:47. Its first pass left 16,339 violations,
2,208 after the first repair pass, 10 at the fifth and 1 at the end, which
the ECO stage's full route takes up. It took 136 minutes, against 62 for
commit 57dfc97. The 1,735 more hold buffers in the same outline are one
likely cause, which has not been checked on the congestion map. The final
report gives setup -7.0 ps (TNS -12.7 ps) at SS and hold +5.4 ps at FF on
estimated parasitics, clock slew at the registers up to 102.1 ps, and
core_clk at the hub registers with a mean of 636.8 ps, from 591.2 to
754.6 ps, before the ECO stage (the block of commit 57dfc97: -11.7 ps and
+6.0 ps at the same point). The ECO stage began at 04:14.

Not yet run
===========

The ECO stage and the block's sign-off, the own checks
on the block (``make reset-ports`` on the routed netlist among them) and the
``--release`` runs had not ended when this record was written.

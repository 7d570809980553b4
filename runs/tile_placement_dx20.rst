================================
Tile placement at NUM_DX = 20
================================

Run on the RTL of commit 9fd3d96 with NUM_DX = 20, ORFS on ASAP7, eight
threads, synthesis to detailed placement in 7.5 minutes. The run was repeated
from an empty build folder with six threads and gave the same slack to the
picosecond.

The outline comes from the synthesized area of 2,845 um2 at 52%: 274 rows of
1,370 sites, a core of 73.98 um square in a die of 76.14 um. After the scan
swap and placement repair the cells fill 3,000 um2, 55% of the core. All 330
signal pins lie on M5 along the top edge in lane order, and one chain holds
the 2,201 scan flops.

The worst path runs in the best select, from a group winner to the result
register, through three levels of 25-bit compare and select:

.. code-block:: text

   Startpoint: u_best/group_best[19]$_DFF_P_
   Endpoint: u_best/best_dx[0]$_SDFF_PP0_
   worst slack max 14.58

=============  ==========  ==========
figure         NUM_DX 16   NUM_DX 20
=============  ==========  ==========
cells placed   20,738      25,032
WNS (ps)       +56.1       +14.6
TNS            0           0
SLVT share     22.4%       20.7%
utilization    54.3%       54.8%
=============  ==========  ==========

The margin of 14.6 ps before the clock tree is thin. The latency table has
three spare stages, so if the tree or routing takes the margin, the last
compare level of the best select can move into a stage of its own. Hold was
not judged, because no clock tree was built.

The first placed database failed the project's supply check: 1,732 buffers
added by placement repair had open VDD and VSS pins, because the flow connects
supplies only at its final report. A ``global_connect`` after detailed
placement fixed it, and the check now passes on the placed tile and fails on a
copy with one VDD pin taken off its net.

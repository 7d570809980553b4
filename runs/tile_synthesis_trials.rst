===========================================
Tile synthesis trials: Vt order and adders
===========================================

Run on the first full tile RTL (no commit yet), NUM_DX = 16, ORFS on the
ASAP7 platform with the WC libraries, eight threads. Slack here is from a
netlist-only timing run at SS, without wires.

We first tried the recipe that the ASAP7 notes give for large blocks: an empty
adder map and ``SYNTH_ARGS = -noabc``. It met timing with room to spare, but
the SAD lanes grew by 15% and the SLVT share went to 30% with LVT first and 32%
with RVT first, over the 28% cap. Without SLVT at all, both orders missed by
about 150 ps. The platform's own adder map (FAx1 and HAxp5) with LVT first and
SLVT last kept the area at 2,286 um2, met timing by 138 ps at synthesis, and
left SLVT at 23%. We kept that.

==============================  =====  ========  ======  ==========  =====
run                             stage  WNS (ps)  cells   area (um2)  SLVT
==============================  =====  ========  ======  ==========  =====
empty adder map, RVT first      synth  +93       21,457  2,640       32.0%
RVT LVT only                    synth  -191      21,467  2,642       0%
LVT RVT only                    synth  -145      21,427  2,640       0%
empty adder map, LVT first      synth  +111      21,417  2,641       29.8%
stock adders, RVT first         synth  -63       20,427  2,287       22.5%
stock adders, LVT first (kept)  synth  +138      20,427  2,286       23.3%
kept, placed at 52%             place  +56.1     20,738  2,387       22.4%
empty adder map, placed at 52%  place  +104.3    20,852  2,737       28.2%
==============================  =====  ========  ======  ==========  =====

The placed run's worst path is the row sum of one lane, a ripple of FAx1
cells from ``difference[1][10]`` to ``row_sum[9]``. Hold was not judged,
because the clock tree was not built.

NUM_DX
======

The requirements give 27,000 cells a tile and let NUM_DX move between 12 and
20 after the first synthesis. The lanes are almost exactly linear in NUM_DX,
about 1,090 cells each.

======  ===========  ===========  =====  ==============  ======  =====
NUM_DX  SAD lanes    best select  align  gates and glue  total   flops
======  ===========  ===========  =====  ==============  ======  =====
12      13,042       1,163        1,083  40              15,328  1,380
16      17,385       1,623        1,379  40              20,427  1,787
20      21,790       1,980        1,675  40              25,485  2,201
======  ===========  ===========  =====  ==============  ======  =====

NUM_DX = 20 is nearest the estimate, 6% under it, and is the value we use.
Its synthesized slack was +44.5 ps, the least of the three, because the last
best-select stage reduces five groups in one cycle. The placed result at 20 is
in its own record.

=========================
Nowcast-OFW specification
=========================

Nowcast-OFW is the optical-flow wake filter of the doorbell SoC. It takes the
128x96 luma frames that the ISP downscaler sends, finds one motion vector for
every 8x8 block by an exact SAD search against the previous frame, keeps the
blocks whose vectors agree with their neighbours, and raises ``wake_irq`` when
moving blocks cross a line that software has programmed. The encoder and radio
stay asleep until then.

The block is one ASAP7 hard macro closed at 1.0 GHz at SS, 0.63 V, 100 C. It
has two levels. ``ofw_tile`` is hardened once and placed eight times
(``u_tile0`` to ``u_tile7``). ``ofw_top`` holds the hub logic, the eight tiles
and nine 256x128 SRAMs. Ports and registers are listed in the interface
document (*Nowcast-OFW interface*). This document is the reference for the RTL,
the reference model and the testbench.

Frames and the search
=====================

Pixel stream
------------

A frame is 96 rows of 128 pixels, 8-bit luma, sent in raster order as 1,536
beats of 64 bits. Beat ``b`` carries row ``b / 16`` and pixels ``8*(b % 16)``
to ``8*(b % 16) + 7``, with pixel ``8q + k`` of the row on
``pix_data[8k+7:8k]``. A beat is transferred in a cycle with ``pix_valid`` and
``pix_ready`` both high. ``pix_sof`` is high on the first beat of a frame and
is only looked at when a beat is transferred.

Search
------

For every current block ``(bx, by)`` (``bx`` 0 to 15, ``by`` 0 to 11), the
block covers current pixels ``x = 8bx .. 8bx+7``, ``y = 8by .. 8by+7``. A
candidate offset ``(dx, dy)`` has

.. code-block:: text

   SAD(dx, dy) = sum over i, j in 0..7 of | cur(8bx+i, 8by+j) - ref(8bx+i+dx, 8by+j+dy) |

with ``dx`` from ``-NUM_DX/2`` to ``NUM_DX/2 - 1`` and ``dy`` from -4 to +3.
NUM_DX is the design's sizing parameter, even and between 12 and 20. We set
it to 20 after the first synthesis, where the tile came to 25,485 cells, the
nearest of the three sizes to its estimate of 27,000
(``runs/tile_synthesis_trials.rst``). ``dx`` therefore runs from -10 to +9.
The SAD is exact and needs 14 bits, since 64 x 255 = 16,320.

A candidate whose reference block reaches outside the frame is excluded: it
must satisfy ``0 <= 8bx+dx``, ``8bx+dx+7 <= 127``, ``0 <= 8by+dy`` and
``8by+dy+7 <= 95``. The candidate (0, 0) is always inside, so every block has
a result.

The winner is the candidate with the smallest SAD. Ties go to the smallest
``|dx| + |dy|``, then to the lowest ``dy``, then to the lowest ``dx``. For
example, SAD ties between (-1, 0), (1, 0) and (0, -1) are won by (0, -1).

Sign convention
---------------

The search gives the offset at which the block's content stood in the
reference frame. An object that moves right by 3 pixels between the reference
and the current frame gives ``dx = -3``. The motion of the block is therefore
``(-dx, -dy)``. The vector port carries the offset ``(dx, dy)`` exactly as the
search defines it. The rules use the motion.

Coherence vote
--------------

Each block's vector is compared with those of its in-frame 3x3 neighbours
(eight inside the frame, five on an edge, three in a corner). A neighbour
agrees when its ``dx`` and its ``dy`` each differ from the block's by at most
one. A block is *moving* when its SAD is below SAD_THRESHOLD and at least
MIN_AGREE neighbours agree. A zero vector can be moving, but it never counts
for a rule, because it has no direction.

Line rules
----------

There are four rules. Each is enabled on its own and names a direction of
motion, a line on a block boundary, a span of blocks along the line and a
minimum count. A vertical line at ``LINE`` lies at ``x = 8*LINE`` and is used
by the directions +x and -x. A horizontal line lies at ``y = 8*LINE`` and is
used by +y and -y. The span is the range ``SPAN_LO`` to ``SPAN_HI`` of ``by``
for a vertical line and of ``bx`` for a horizontal one. An empty span
(``SPAN_LO > SPAN_HI``) counts nothing.

A block counts for a rule when it is moving, lies in the span, and has crossed
the line in the rule's direction. Crossed means that the block now lies beyond
the line while its content stood before the line in the reference frame:

=========  ===========================================
direction  crossed when
=========  ===========================================
+x         ``8bx >= 8L`` and ``8bx + dx < 8L``
-x         ``8bx + 8 <= 8L`` and ``8bx + 8 + dx > 8L``
+y         ``8by >= 8L`` and ``8by + dy < 8L``
-y         ``8by + 8 <= 8L`` and ``8by + 8 + dy > 8L``
=========  ===========================================

For +x this means block ``bx = L`` with ``dx <= -1``, or, at NUM_DX 18 and
20, block ``bx = L+1`` with ``dx <= -9``. The other directions mirror it, and
for +y and -y only the first block row beyond the line can count, because
``|dy| <= 4``. As an example, take a +x rule with ``L = 8`` (the line at
x = 64). Content that moves from x = 62..69 in the reference to x = 64..71 in
the current frame is found by block ``bx = 8`` with ``dx = -2`` and counts.
Content that moves from x = 54..61 to x = 56..63 gives block ``bx = 7`` with
``dx = -2``. It has not reached the line and does not count.

After the last vote of a frame, every enabled rule whose count is at least
MIN_COUNT, and at least one, fires. A firing sets ``wake_rules[rule]`` and
``wake_irq`` and produces one event record (frame number, rule, count). A rule
fires at most once per frame, and the records of one frame are produced in
rule order. The count saturates at 255.

Frame numbers
-------------

Every complete frame gets the next frame number, modulo 256. The first
complete frame after a core reset is frame 0. Event records carry the number
of the frame whose search produced them.

Frame store
===========

Sizes
-----

A frame is 128 x 96 = 12,288 bytes, which is exactly three 256 x 128-bit
SRAMs (3 x 256 x 16 bytes). Nine SRAMs hold three frame slots. At any time one
slot is incoming (written by the pixel intake), one is current (searched) and
one is the reference, so the three roles never share an SRAM and each SRAM
needs only its single port.

SRAM map
--------

=============  =================================================
item           mapping
=============  =================================================
frame slot     ``s`` = 0, 1, 2 uses SRAMs ``u_sram(3s)`` to ``u_sram(3s+2)``
bank           row ``y`` lives in bank ``y % 3``, SRAM ``3s + y % 3``
word address   ``(y / 3) * 8 + x / 16``
word bits      pixel ``x % 16 = k`` on bits ``[8k+7:8k]``
=============  =================================================

A row is eight words, so each bank holds 32 rows in 256 words. Fifteen
consecutive rows fall five to a bank, so two reads of rows whose numbers
differ by one or two never meet in one SRAM. The intake assembles a word from
two beats and writes it when the second (odd) beat arrives, so a full-rate
stream writes one word every two cycles.

Slot rotation
-------------

A frame becomes current only when all 1,536 beats have been written. When a
frame is complete and no search is running, the roles rotate: the old current
slot becomes the reference, the complete frame becomes current, and the old
reference slot is released as the next incoming slot. Until then
``pix_ready`` is low, so a slow search holds the stream back instead of
overwriting a frame that is still read.

The new current frame is searched only if the reference is its own
predecessor. A flag, reference-valid, records this. It is cleared by a core
reset and by a dropped frame, and set by every rotation. When it is clear at a
rotation, the complete frame only becomes the reference: it is not searched,
and it gives no vectors, votes or events.

Error cases
-----------

======================================  =============================================
case                                    outcome
======================================  =============================================
beats after reset before any pix_sof    accepted and discarded
pix_sof before beat 1,536               the partial frame is dropped, and the beat
                                        starts a new frame in the same slot. The
                                        new frame is not searched.
beats after beat 1,536 before pix_sof   beat 1,536 completes the frame and its
                                        results stand. The extra beats are accepted
                                        and discarded, and reference-valid is cleared,
                                        so the next complete frame is not searched.
stream faster than the search           ``pix_ready`` is low until the rotation
======================================  =============================================

Block schedule
==============

Blocks are searched in raster order, 16 across and 12 down. A block takes 8
steps of one cycle. At step ``r`` (0 to 7) of block ``(bx, by)`` the hub
broadcasts current row ``8by+r``, pixels ``8bx`` to ``8bx+7``, and sends tile
``n`` (``n`` = 0 to 7, ``dy = n - 4``) reference row ``8by+r+n-4``, pixels
``8bx - NUM_DX/2`` to ``8bx + NUM_DX/2 + 6``. That row segment is
``NUM_DX + 7`` pixels, 216 bits at NUM_DX = 20. Each tile adds one row SAD to
each of its NUM_DX accumulators per step.

Reference window
----------------

The window holds eight row positions that are the row-bus launch registers.
At step ``r``, position ``n`` holds row ``8by+r+n-4``, so tile ``n`` always
takes its row from position ``n`` and no select sits in front of the row
buses. Every step the positions shift down by one row and the newest row
enters position 7 from the SRAM read. At a block change, positions 0 to 7 load
the next block's first eight rows (``8by-4`` to ``8by+3``), which a staging
copy has gathered during the block before.

Each block needs 15 reference rows, ``8by-4`` to ``8by+10``. The segment of a
row moves right by eight pixels from one block to the next, so the row keeps
its older pixels and only its newest 128-bit word,
``(8bx + NUM_DX/2 + 6) / 16``, is read again. Every block therefore reads 15
words:

* rows ``8by+4`` to ``8by+10`` just in time, one a step at steps 1 to 7
  (position 7),
* the next block's first rows ``8by-4`` to ``8by+3``, one a step at steps 0
  to 7, into the staging copy.

In each cycle the two reads are of rows that differ by eight (row
``8by-4+r`` for the staging copy and row ``8by+4+r`` for position 7), which
lie in different banks. The staging merge of row ``r`` happens in the cycle in
which position 0 holds that row, so position 0 serves as its old segment, and
the staging copy of row 7 goes straight into position 7 at the block change.
The newest word can start up to seven pixels before the segment's new part,
so each row also keeps the last pixels of the word read for it that the next
merge needs: one pixel at NUM_DX = 16, three at 12, seven at 20 and none at
18.

Row changes and idle steps
--------------------------

The first block of a block row has no older pixels to keep. For NUM_DX up to
18, its segment ``-NUM_DX/2 .. NUM_DX/2 + 6`` lies within word 0, which is its
newest word, so it is loaded afresh from that one read and no idle step is
needed. For NUM_DX = 20 the segment also needs pixel 16 of word 1, its newest
word, while word 0 is the newest word of no block (blocks 0, 1 and 2 all
need it). The hub then runs eight idle steps before the first block of every
block row, as a block at ``bx = -1`` without tile strobes. Word 0 of rows
``8by-4`` to ``8by+3`` is read during the previous block row's last block,
and the idle steps read word 0 of rows ``8by+4`` to ``8by+10`` and word 1 of
rows ``8by-4`` to ``8by+3``.

A frame search is a lead-in of eight steps, in which the first block's staging
rows are read, followed by the 192 blocks and the idle steps.

=========  ====================  ==============================
NUM_DX     idle steps per row    search, in cycles
=========  ====================  ==============================
12 to 18   0                     8 + 1,536 = 1,544
20         8                     8 + 1,536 + 96 = 1,640
=========  ====================  ==============================

The requirement is a frame in under 1,700 cycles, so the goal on the
interval between consecutive frames' last vectors is 1,699 cycles. At a full
rate stream the intake needs 1,536 cycles a frame, less than the search, so the
search paces the stream in steady state. The rotation adds three cycles, so
consecutive frames' last launches are 1,547 cycles apart (1,643 at NUM_DX =
20), and so are their last vectors in steady state. The workload reports the
longest interval between last vectors in its run. It read
1,644 cycles at NUM_DX = 20 in the sign-off runs of both levels
(``bench_frame_cycles`` in ``runs/signoff.csv``) and 1,548 at NUM_DX = 12
(``make bench-dx BENCH_DX=12``, see *Nowcast-OFW verification*, section
Other values of NUM_DX).

Frame edges
-----------

Edges are handled by masks, not by data. The hub sends tile ``n`` the bit
``row_dy_ok``, high when ``0 <= 8by + n - 4`` and ``8by + n + 3 <= 95``, and
broadcasts ``cur_dx_ok[j]``, high when ``dx = j - NUM_DX/2`` keeps the
candidate inside the frame horizontally. Both are constant over the steps of a
block. A candidate with either bit low never wins. Reference rows outside the
frame need not be read, nor words past the right edge (the newest word of
block 15, and of block 14 at NUM_DX = 20, is word 8), and pixels outside the
frame may carry any value.

Tile
====

The tile registers its row bus and current row, forms NUM_DX windows of eight
pixels, and in lane ``j`` (``dx = j - NUM_DX/2``) adds
``sum over k of |cur[k] - row[j + k]|`` to its accumulator. Reference pixel
``i`` of the row bus feeds lanes ``i-7`` to ``i``, so lanes are ordered by
``dx`` and row-bus pins are ordered by pixel along the tile's pin edge.

The best select compares (SAD, ``|dx|``) and then ``dx``, which within one
``dy`` is the specification's order. The tile returns one result per block,
``best_valid`` high for one cycle, with ``best_sad`` and ``best_dx`` (two's
complement). When no candidate is valid (``row_dy_ok`` low) ``best_sad`` is
16,383, a value that no real SAD reaches, and the hub drops that tile's
result. The hub adds ``dy`` from the tile index and reduces over
(SAD, ``|dx|+|dy|``, ``dy``, ``dx``).

Tile inputs, all registered at the tile's edge:

=================  ======================================================
input              meaning
=================  ======================================================
``row_data``       pixel ``i`` on bits ``[8i+7:8i]``, reference ``x = 8bx - NUM_DX/2 + i``
``cur_data``       pixel ``k`` on bits ``[8k+7:8k]``, current ``x = 8bx + k``
``cur_valid``      high in each of the eight steps of a block
``cur_first``      high at step 0
``cur_last``       high at step 7
``row_dy_ok``      constant over the block, taken with ``cur_last``
``cur_dx_ok``      constant over the block, taken with ``cur_last``
=================  ======================================================

Latency
=======

The vote's row schedule fixes the path from a block's last reference SRAM read
to its winning vector, registered in the hub, at 14 cycles at most. Each
crossing between the hub and a tile gets one full cycle.

====  ===============================================  =====
edge  register                                         level
====  ===============================================  =====
0     SRAM samples the last reference read's address    hub
1     selected read word, beside the SRAMs              hub
2     window row at position 7, the row-bus launch      hub
3     tile input (crossing)                             tile
4     absolute differences                              tile
5     row sums                                          tile
6     accumulators, block SAD complete                  tile
7     best of four lanes                                tile
8     best of NUM_DX, tile result                       tile
9     hub result (crossing)                             hub
10    best of four tiles, two groups                    hub
11    winning vector                                    hub
====  ===============================================  =====

That is 11 cycles against the limit of 14 for block rows 0 to 10. In block
row 11 the last reference read is row 95 at step 3, because rows 96 to 98 lie
past the frame and are not read, so those blocks take 14 cycles, the limit
itself. Blocks at ``bx`` 14 and 15 have no just-in-time read of their own at
NUM_DX = 20 (their newest word lies past the frame). A stage added on this
path would therefore break the limit for the last block row.

Vote and outputs
================

The vote stage keeps a vector buffer of three block rows (``by % 3``). Block
``(bx, by)`` is voted once block ``(min(bx+1, 15), by+1)`` is known, so when
``(15, by+1)`` arrives both ``(14, by)`` and ``(15, by)`` are voted. The
blocks of row 11 are voted after the frame's last block, one a cycle. Votes
therefore come out in raster order, and 18 blocks of a frame (row 11,
``(14, 10)`` and ``(15, 10)``) are voted after the next frame's search has
started.

``vec_valid`` pulses once per voted block with the block position, offset,
SAD and moving flag. There are exactly 192 pulses for every searched frame, in
raster order. The vector port has no ready. In a cycle without ``vec_valid``
every other ``vec_`` output is zero. CTRL.VEC_EN switches the port off.

Configuration by frame
----------------------

The configuration (CTRL, SAD_THRESHOLD, MIN_AGREE and the four rules) is
applied per frame. The core takes the latest configuration that has arrived
from the fabric side at a frame's search start, and the vote stage switches to
it at its own first vote of that frame. The unvoted blocks of the previous
frame, and its rule counts, keep the previous frame's configuration. A write
that completes at least 64 core cycles before a search start applies to that
frame. A write closer to it applies to that frame or the next one.

Wake and event records
----------------------

``wake_irq`` is high exactly when some bit of ``wake_rules`` is high. The bits
stay set until software clears them by writing WAKE_CLEAR. The clear has its
own handshake and takes effect when it arrives, not at a frame start, so it
works with the stream stopped.

A clear must never erase a firing that software could not have seen. Each
write of WAKE_CLEAR therefore sends a clear that carries the log's RECEIVED
count as it stood one fabric cycle after the write, and the core clears only
if that count equals the number of records it has produced since the last
fabric reset. A write that finds a clear in flight holds its count until that
clear's handshake ends, and of several such writes the latest one's count is
sent. Every record counted in
RECEIVED is already in the log, so software can have seen it. Otherwise the
clear is ignored, and the newer records wait in the log. A firing in the same
cycle as a clear's arrival wins. Software clears first and then drains the
log. If it finds a record, it clears again.

Event records cross to the fabric side under a four-phase handshake into an
eight-entry log. A record that arrives while the log is full is dropped and
counted in LOG_STATUS.DROPPED. Records dropped and stored both count in
RECEIVED. The core queues up to four records besides the one in transfer. That queue can only fill when
the fabric side stays in reset, or its clock is stopped, for longer than a
frame, and a record that finds it full is lost and not counted.

Clocks, resets and modes
========================

Clocks
------

=========  ==========  ==========  ===========  ===================
clock      port        func        shift        relation
=========  ==========  ==========  ===========  ===================
core       core_clk    1.0 ns      10 ns        
fabric     fab_clk     4.0 ns      10 ns        asynchronous to core
=========  ==========  ==========  ===========  ===================

Setup uncertainty is 30 ps on the core clock and 120 ps on the fabric clock,
hold uncertainty 8 ps on both, with 5% OCV at SS and FF.

Crossings
---------

Every signal between the two domains crosses through a synchronizer
(``ofw_sync``, two flip-flops) or as data held stable under one.

================  ===========  ===============================================
crossing          direction    scheme
================  ===========  ===============================================
configuration     fab to core   snapshot register, four-phase request and acknowledge
wake clear        fab to core   RECEIVED count, four-phase request and acknowledge
event records     core to fab   record register, four-phase request and acknowledge
wake status       core to fab   ``wake_irq`` and ``wake_rules`` levels, one synchronizer each
core reset        core to fab   internal core reset, synchronizer
fabric reset      fab to core   internal fabric reset, synchronizer
================  ===========  ===============================================

Any write to CTRL, SAD_THRESHOLD, MIN_AGREE or a RULE register, the release of
the fabric reset, and a core reset seen from the fabric side each mark the
configuration for sending. The fabric side then copies the registers into the
snapshot register, raises the request, and holds the copy until the
acknowledge. A write in the cycle the copy is taken lands in the register
after the copy, and is sent in the next snapshot. Every crossing path is
bounded by ``set_max_delay -ignore_clock_latency`` of one core period.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asserted asynchronously and released
through a synchronizer (``ofw_reset_sync``) in their own domain. All other
registers use a synchronous reset or none, because no ASAP7 scan flip-flop has
an asynchronous reset. The intake and the whole fabric side drive ports that
the neighbours sample, so they take the internal reset through two more
registers of their clock (``intake_rst_n`` and ``fab_rst_int_n``), and their
ports change only at clock edges. That reset is asserted at the second edge
after the pin falls, or at the third when the fall comes within a flip-flop's
setup window of the first, and released two edges after the synchronizer's
output. Every clock gate's enable is ORed with its domain's
reset, so registers behind a closed gate are still reset. The tile takes a
registered copy of the internal core reset as its synchronous ``core_rst_n``.
The RTL writes one copy for each tile, and synthesis merges the eight equal
registers into one, which drives all eight tiles across the block. One
register is enough, because the buffered net has room at every corner: on
the routed block of ``runs/top_route_quarter.rst`` the tiles' ``core_rst_n``
pins meet setup at SS with 159 ps to spare (u_tile6) and hold at FF with
103 ps (u_tile5), read from the flow's final timing with the extracted
parasitics.

Each reset must stay low for at least 20 ns while both clocks run. That is five
fabric cycles, enough for the other domain's synchronizer to see the internal
reset (three fabric cycles) with margin, and twenty core cycles, enough for
the tile's registered reset copy. No port accepts a transfer while the logic
behind it is in reset.

=========================  ================================================================
reset                      what it does
=========================  ================================================================
core_rst_n alone           The intake waits for pix_sof, the roles return to their start,
                           reference-valid clears, any search stops and the tiles and the
                           vote stage clear. ``wake_irq``, ``wake_rules`` and the record
                           queue clear, and the frame number restarts at 0. The core's
                           configuration returns to its reset values until the fabric side
                           sends it again, which it does when it sees the reset, so the
                           first searched frame after the reset has the programmed values.
                           The fabric side keeps its registers and log. Its RECEIVED count
                           reads 0 from when the fabric side sees the core reset until it
                           sees the release, and counts again from 0. A record stored
                           before then stays in the log. A record in transfer may reach
                           the log or be lost.
fab_rst_n alone            Every register returns to its reset value, the log empties and
                           the counts restart at 0. The reset values are sent to the core,
                           which applies them at its next frame start. The core keeps its
                           wake state, and records still queued are delivered after the
                           release. A record in transfer may be delivered after the release
                           or be lost.
both                       Each as above.
=========================  ================================================================

``pix_ready`` is the ready register gated by the intake's reset, so it falls
at the edge that asserts that reset. No beat is accepted from the fourth
``core_clk`` edge after ``core_rst_n`` falls, and beats accepted before then
are lost with the frame in progress. The intake raises ``pix_ready`` two
cycles after the internal core reset releases.

A transfer whose data phase ends before the internal fabric reset is
asserted is performed as usual, and the reset then returns what it wrote to
the reset values (a wake clear it requested may still reach the core).
``ahb_hreadyout`` is high from the first ``fab_clk`` edge after ``fab_rst_n``
falls, when the fabric keeps the bus idle. The slave captures every address
phase, in registers without reset, whenever ``ahb_hready`` is high. A transfer captured before the internal reset
has released stays in its data phase, with ``ahb_hreadyout`` low, until the
internal reset releases, and is then performed. A transfer issued in the first
cycle after ``fab_rst_n`` rises therefore waits instead of being lost.

Modes
-----

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns,
``test_mode`` and ``scan_en`` are high, and the chains shift. Scan is full:
every flip-flop but the reset synchronizers is a scan flip-flop, no chain mixes
the two clocks, and every clock gate (``ICGx1_ASAP7_75t_R`` in
``ofw_clock_gate``) takes ``test_mode`` on its test enable. Each tile has one
chain with its own ports, which heads one of the top's chains: ``scan_in[n]``
reaches ``u_tile<n>`` as the RTL connects it, and the tile's ``scan_out``
feeds a run of hub flops that ends at ``scan_out[n]``. Each scan port has a
buffer beside it.

Floorplan
=========

Over a tile only M7 is free for the top, and M7 is vertical, so a bus can
cross a tile only north or south. The hub is therefore a band the full width
of the block, with every tile straight above or below it.

The tile outline comes from its synthesized area at NUM_DX = 20 (2,845 um2)
at 52%, which gives a core of 73.98 um square in a die of 76.14 um
(``runs/tile_placement_dx20.rst``). The floorplan script
derives every place below from the tile's LEF. Tile pitches are the tile plus
the 12 um channel, rounded down to the grid of sites and M5 tracks (0.432 um)
across and of rows (0.27 um) upward, so no channel exceeds 12 um. That gives
a pitch of 88.128 um across and 88.02 um upward.

The microcontroller takes the upper right quarter of the bounding box, so
the box is twice as tall as the notch's lower edge (the band's top at
193.41 um), rounded up to whole rows: 386.91 um, with the notch 193.5 um
tall against a quarter of 193.455 um. The upper arm sits against the top
edge, which leaves a 29.07 um hub channel between the band and u_tile4 and
u_tile5, at the L's inside corner, where the upper arm's row buses meet the
SRAM row.

=================  ======================================  ======================================
region             place (x, y in um, origin bottom left)  contents
=================  ======================================  ======================================
bounding box       340.524 x 386.91
notch              x > 170.262, y > 193.41                 the sensor-hub microcontroller
bottom row         y 0.27 to 76.41                         u_tile0 to u_tile3 at x 0, 88.128,
                                                           176.256 and 264.384, R0
lower hub channel  y 76.41 to 103.41, full width           buses to u_tile2 and u_tile3
hub band           y 103.41 to 193.41, full width          hub logic at x < 156, SRAM row at
                                                           x 156.03 to 338.51, y 109.39
upper hub channel  x < 170.262, y 193.41 to 222.48         hub logic, row buses to the upper arm
upper arm          x < 164.27, y 222.48 to 386.64          u_tile4, u_tile5 (y 222.48), u_tile6,
                                                           u_tile7 (y 310.50), all MX
=================  ======================================  ======================================

The SRAMs stand upright (16.72 x 84 um, pins on M4 on one side) in mirrored
pairs that share a pin channel, under the notch. Over an SRAM only M5 to M7
are free, and only M6 runs east and west: 84 um / 0.064 um = 1,312 tracks, 984
usable at the platform's 0.25 adjustment. Bank and slot selection is therefore
done beside the SRAMs, and only the selected words (two reference words and one
current word, 384 bits, 39% of those tracks) cross the row. The buses to
u_tile2 and u_tile3 run east in the lower hub channel. The channel is 27 um
tall because at 19 um the nets that come down from the SRAM row and those
running east to the tiles overflowed M6 beneath u_sram2 to u_sram4 (362
overflows, ``runs/top_trial_channel_and_tree.rst``). Wake and vector pins
leave on the notch's inner edge, at the L's inside corner. Pixel, AHB, clock,
reset and test pins enter on the bottom edge in the channel between u_tile1
and u_tile2 (x 164.5 to 174.1 um as placed), from which their wires climb to
the band. Channels between tiles are 12 um.

Tiles route M1 to M6 with pins on M5, the top routes M1 to M7, and M8 and M9
carry only power. The static drop of 2% per rail is shared as 0.5% inside the
tile and 1.5% in the top, with 3 mW per SRAM.

Tile port budgets
-----------------

Every crossing has a register at each end, so the budget of a tile port is
the share of the cycle that the top's wire takes. The longest row bus runs
from the launch registers in the band's left part to u_tile7, about 60 um
across the band and 180 um up over u_tile4 on M7 and down the channel, about
250 um. Buffered M7 costs about 1 ps/um at SS, so with the launch flop's
clock-to-output (about 60 ps) the bus arrives within about 350 ps. The tile's
budgets are therefore 550 ps outside for inputs and 550 ps outside for outputs
(the hub's receive registers and the return wire), which leaves 420 ps inside
the tile for the path from the pin to its first register, and from its last
register to the pin.

Clocking
--------

The core clock enters at the bottom centre and runs up a trunk into the band.
Each tile's clock pin is a sink whose insertion delay comes from the tile's
timing view, and the hub's registers are balanced to it, because every
crossing has one cycle. With the tile's own insertion of about 240 ps at SS
(``runs/tile_route_dx20.rst``), the tile clock pins are reached about 250 ps
ahead of the hub's registers.

The tree builder makes two trees from the clock pin. The macro tree reaches
the tile clock pins and the hub's 99 top-level clock gates, each gate
balanced by the delay of its own gated tree. The register tree reaches the
hub's ungated registers. Left as built, the two trees put the hub's
registers between 591 and 812 ps at SS. The latest were the SRAM address
registers beside the SRAM row's right end, which the register tree reached
over a 150 um wire. Hold repair then bought 10,676 buffers, most of them on
scan inputs between registers on different leaves
(``runs/top_clock_tree.rst``).

The flow therefore works on the built tree in four steps
(``flow/ofw_top/cts_repair.tcl`` and ``cts_balance.tcl``):

#. Each clock gate and each register-tree leaf whose registers sit more than
   20 ps from the hub's mean arrival is moved, worst first, to the branch
   within 250 um whose arrival brings them nearest to the mean. A branch
   takes at most four such groups, and a feed longer than 60 um gets a
   repeater every 60 um.
#. The SRAM clock pins are taken off before the tree is built. Each SRAM gets
   a buffer of its own beside its clock pin, fed in the same way from the
   branch that brings it about 30 ps ahead of the registers' mean. Being
   early helps the read paths, whose clock-to-output is the SRAM's, and the
   hold on its inputs; the input paths pay in setup.
#. A tile clock pin reached with an edge slower than 60 ps gets a buffer of
   its own, and a clock buffer whose loads see more than 55 ps at SS goes up
   a size, twice at most. A leaf that is still too slow is split.
#. The scan chains are stitched again by clock leaf, so that a chain steps
   from one leaf to another only between groups of flops.

With these steps the tree stage of the routed block bought 3,661 hold
buffers, and the repair after global routing 545 more, 4,206 in all against
a target of 2,000. The tree as built had needed 10,676 in the tree stage of
the previous placement (``runs/top_clock_tree.rst``).

The routed tree is trimmed once more by the ECO stage
(``flow/ofw_top/eco.tcl``), from what the routed parasitics show:

#. The tree's first buffer after the clock pin becomes a BUFx5. The pin's
   wire climbs the 76 um pin channel, which has no rows, and the smaller
   input keeps its edge at about 64 ps at SS with the port's BUFx2 driver.
#. A clock load more than 40 um from its buffer, with an edge slower than
   55 ps at SS, gets a repeater every 60 um or less along its feed.
#. A leaf whose registers see more than 55 ps moves to their centre when it
   stands more than 20 um away, and otherwise goes up a size.
#. A tile or SRAM clocked more than 50 ps ahead of the hub's mean gets delay
   buffers, about 15 ps each, in front of its own clock buffer.
#. Port registers more than 35 ps from the hub's mean get a leaf of their
   own, fed from the branch of their gate whose arrival comes nearest the
   mean.

Hold is then repaired with a margin of 20 ps, and slew behind the new hold
buffers. The changed cells are legalized, and the whole block is routed
again from the global route's guides, with M2 and M3 kept 108 nm off each
SRAM's outline.

The ECO's new clock nets are timed from estimates, so a timing round
(``flow/ofw_top/eco_timing.tcl``) follows on the extracted block, at SS, TT
and FF:

#. A clock net with a load over 58 ps at any corner: a clock gate, or a
   buffer whose own edge makes the slew, goes up a size; otherwise a single
   load gets a repeater near halfway off the macros, and a leaf gives its
   farther half of loads to a new buffer fed from its own input.
#. An SRAM clocked more than 6 ps after the hub's mean (late arrivals at
   SS) gets its own clock buffers in SLVT.
#. Setup, then hold, are repaired with margins of 8 ps, and the block is
   routed again from its guides.

A threshold-voltage round (``flow/ofw_top/eco_vt.tcl``) then mends what
that route leaves by swapping cells between LVT, RVT and SLVT masters,
which share footprints, so no wire moves. A tile whose registers are more
than 45 ps behind the hub's mean at SS first gets the clock buffers that
drive it alone in SLVT, from its pin back. Then a slower data path or faster
capture clock buffers for hold, a faster data path for setup. Each swap is
kept only if no corner's worst slack falls below 3 ps.

The targets below are measured on the final layout by
``scripts/check_clock_tree.tcl`` (``make top-check-clock``). Sign-off's own
limits are the 60 ps of clock slew at TT and the 50 ps of port skew.

=====================================================  ==============  ====================================
figure                                                 target          reason
=====================================================  ==============  ====================================
mean arrival at the hub's registers, SS                750 ps at most  latency of the block's clock
every hub register against that mean, SS               within 100 ps   hold repair on scan and short paths
port registers against the mean, SS                    within 50 ps    the port budgets count from the mean
tile clock pin plus the tile's insertion, SS           within 60 ps    one-cycle crossings
SRAM clock pin against the mean, SS                    60 ps early to  read paths early, input hold bounded
                                                       10 ps late
clock slew at every tree pin, TT                       60 ps at most   sign-off's limit
clock slew at every tree pin, SS                       70 ps at most   the tree is built to 55 ps at SS
hold buffers in the block                              under 2,000     one for four of the hub's 7,825
                                                                       registers; beyond that they pay
                                                                       for skew, not short paths
=====================================================  ==============  ====================================

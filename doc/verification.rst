========================
Nowcast-OFW verification
========================

The top-level testbench ``ofw_tb`` drives ``ofw_top`` at its ports alone and
checks every output against a reference model written from the
specification (*Nowcast-OFW specification*) and the interface document
(*Nowcast-OFW interface*). It does not look inside the design, and the only
value it takes from the RTL is the sizing parameter ``ofw_pkg::NUM_DX``, which
sets the model's search range. The same bench tests ``u_tile0`` to
``u_tile7`` where they stand.

Reference model
===============

``model/ofw_model_pkg.sv`` holds the function in plain SystemVerilog:

* the exact SAD search with frame-edge exclusion and the tie-break
  (``ofw_search``),
* the 3x3 vote, the four line rules with the definition of a crossing, and
  the event records of a frame (``ofw_frame_result``),
* the pixel intake with frame numbers, reference-valid and the stream error
  cases, which decides from the accepted beats which frames are searched
  (``ofw_intake_model``),
* the wake bits and the core's record count (``ofw_wake_model``), the
  eight-entry log with DROPPED and RECEIVED (``ofw_log_model``), and the
  register file with its masks, reset values and error responses
  (``ofw_register_model``).

A crossing follows its definition, so at NUM_DX 20 a +x rule also counts
block ``bx = L+1`` with ``dx <= -9``, and a -x rule block ``bx = L-2`` with
``dx = 9``.

``tb/ofw_model_test.sv`` is the model's own self-test (top ``ofw_model_test``,
about 25,000 checks). It shifts random frames by known motions at NUM_DX 12,
16 and 20 and expects the offsets ``(-mx, -my)`` with SAD 0 wherever that
candidate lies inside the frame. It compares the search with a second one that
sorts every candidate, on frames of two and three grey levels where ties are
common, and it checks the tie example of the specification, the edge
exclusion on all four sides, the vote's neighbour counts at corners and edges,
the crossing table, the crossing example at ``L = 8``, the intake's error
cases and frame numbers, and the log's overflow counts.

Testbench
=========

The bench runs the core clock from ``+period_ns`` (1.0 ns) and the fabric
clock at 4.0 ns with a start offset taken from ``+seed``. The runs
``random``, ``both_resets`` and ``handshake_resets`` use a fabric period of
4.013 ns, so the fabric edges drift across the core cycle. Asynchronous
resets are placed at least 40 ps away from both clocks' edges.

Frames are built in the bench from textured, flat, striped and checkered
objects that move over a background, which may pan and may carry noise of up
to 24 grey levels per frame. The stream driver keeps a beat offered until it is
taken and can insert random gaps. Beats that the design accepts, as seen at
the port, feed the model's intake.

The AHB-Lite side is a master on an interconnect with two slaves.
``ahb_hready`` is high while no data phase is pending and in reset, follows
``ahb_hreadyout`` only in this slave's data phase, and follows a second slave
with zero to three wait states in that slave's data phase. The master
pipelines transfers, uses NONSEQ and SEQ, and can insert IDLE and BUSY cycles
with ``ahb_hsel`` high,
random addresses and random write data outside the data phase. Some runs
send writes to the second slave at configuration addresses, which this slave
must ignore. A transfer can be queued for the first cycle after
``fab_rst_n`` rises.

Checkers
========

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - checker
     - rule
   * - vectors
     - Every ``vec_valid`` is compared field by field (bx, by, dx, dy, SAD,
       moving) with the model, for all 192 blocks of every searched frame in
       raster order. A pulse with no searched frame pending fails, and so does
       a searched frame that has not given its 192 vectors 3,000 cycles after
       its last beat or the previous frame's end. Every other ``vec_`` output
       is zero without ``vec_valid``.
   * - configuration
     - A frame is checked with the configuration that the fabric held 64 core
       cycles before the frame's last beat, and with every later change that
       lands before the latest possible search start, 140 cycles before the
       frame's first vector (block (0,0) is voted only once block (1,1) is
       searched). The frame must match one of them in every moving flag, and
       its records must not depend on which.
   * - event log
     - The log is read over AHB after each frame, or at set points, once the
       records of a retired frame have had 300 ns to arrive. LEVEL, DROPPED,
       RECEIVED and every record are compared with the model, and a read of
       the empty log must return zero. After a reset that met records on
       their way, a core reset may deliver a leading part of them, a fabric
       reset a trailing part, and both resets any contiguous part.
   * - wake
     - ``wake_irq`` must equal the OR of ``wake_rules`` in every cycle. 200 ns
       after each frame's last vector and after each clear, ``wake_rules``
       must hold one of the values the model allows. A bit may only fall
       within 200 ns of a clear or in a core reset.
   * - STATUS
     - The wake bits must equal a value that ``wake_rules`` held in the last
       ten fabric cycles. CFG_BUSY must be high in a read that follows a
       configuration write and in the first read after a fabric reset, and low
       150 fabric cycles after the last write or reset.
   * - AHB responses
     - Every response is compared with the register model. An ERROR must take
       two cycles, the first with ``ahb_hreadyout`` low. OKAY transfers and
       IDLE or BUSY cycles must have no wait state, except for transfers taken
       within eight fabric cycles of the fabric reset's release, which must end
       within eight cycles. ``ahb_hreadyout`` must be high from the second
       fabric edge of a reset on.
   * - pixel stream
     - ``pix_ready`` must be low from the third ``core_clk`` edge after
       ``core_rst_n`` falls for as long as it stays low, and high 12 cycles
       after its release. Beats taken after the fall are lost with the
       intake's reset and are not given to the intake model. No beat may be taken more than 48 cycles
       before the last vector of the frame whose search a complete frame waits
       for.
   * - outputs known
     - No output may be unknown once the reset has acted. Verilator is
       two-state, so this check only acts in four-state simulation.

Each run has a watchdog. A run prints ``BENCH PASS`` as its last line when
every check passed, and ``BENCH FAIL`` with the first mismatch otherwise.

Runs
====

The last column names what a run covers, with the items of the design
review (*Design review*) by their ids.

.. list-table::
   :header-rows: 1
   :widths: 14 36 32 18

   * - run
     - drives
     - checks beyond the checkers
     - covers
   * - ``workload``
     - seven frames back to back at full rate, six moving objects (one in
       columns 0 to 15, one in the last block column), a panning background,
       four rules, a clear and a drain after every frame
     - six searched frames, prints ``FIGURE frame_cycles N``, the longest
       interval between consecutive frames' last vectors
     - throughput, R7, R9, R10
   * - ``random``
     - random objects over the whole frame with one across every edge and
       corner, random gaps, random rules, threshold and MIN_AGREE writes at
       random times, second-slave and IDLE traffic (``+seed``)
     - five searched frames
     - search, vote, rules, configuration by frame
   * - ``rules``
     - the crossing example (content at 54..69 moving to 56..71), one object
       per direction over its own line, the same objects reversed, spans,
       empty span, MIN_COUNT 0 and above the count, disabled rules, still
       frames, motion of 10 and 9 pixels past a line, and -x and -y objects
       that end at the last column or row before a line (``L-1``) or start at
       the first one beyond it (``L``), twice, with the rules of each
       direction in RULE0 and RULE1 and then in RULE2 and RULE3, and a
       background panning down 2 pixels a frame under +y rules with MIN_COUNT
       1, 16 and 17
     - the model's records are held to counts worked out by hand, for
       example 3 for ``L = 8`` in the example and 6 with the second column
       at NUM_DX 20; in the edge case the objects in ``L-1`` count 4 for
       their -x and -y rules and those in ``L`` count nothing, so a rule
       that reads the edge one block off moves a record to the other rule;
       the panning background gives 16, a whole block row, which fires at
       MIN_COUNT 16 and not at 17
     - R3, R9, S1
   * - ``wake``
     - a clear with the stream stopped, then 22 clears swept from about 30 ns
       before to 400 ns after a frame's last vector. Then software's whole
       protocol as pipelined transfers (clear, two LOG_DATA reads, 0 to 3
       idle cycles, clear, LOG_DATA read) with rule 0 firing every frame,
       its start swept over 11 fabric cycles before a record reaches the log
       (``test_clear_sweep``, 44 points)
     - a clear before the firing leaves the fired bit, one written after the
       firing but before its record is in the log is ignored, a later one
       acts, and each outcome occurs. In the sweep, a record left in the log
       after the last LOG_DATA read that returned 0 must find ``wake_irq``
       high
     - R4, S3
   * - ``config``
     - register reset values, masks and read-back, CFG_BUSY, two writes before
       one snapshot, threshold, MIN_AGREE and rule writes 150 ns into a frame
       with frames back to back, one write in the 64-cycle window, VEC_EN off
       for three frames
     - for each mid-frame write the bench asserts that the new values would
       change a moving flag or a record of the frame's last 17 blocks
     - R8, VEC_EN
   * - ``core_reset``
     - random traffic, then core resets of 20 ns in mid-frame, in the first
       cycle of a new beat stream, while a complete frame waits, in the vote
       of row 11, with a short frame after, and with records in the log
     - wake clear after each reset, log kept, RECEIVED back at 0
     - R2, R5, R6, core reset alone
   * - ``fab_reset``
     - fabric resets of 20 ns in mid-frame, one with a write, a read of ID and
       a read of STATUS queued for the first cycle after the release, and one
       of 600 ns over a frame's end
     - registers back at reset values, the first transfers performed, records
       of the long reset delivered, wake state kept, a clear after the reset
       acts
     - R5, S2, fabric reset alone
   * - ``both_resets``
     - both resets of 20 ns with skews of 0, 6.3, -7.9, 12.1 and -2.2 ns in
       mid-search, rule writes queued for the first cycle after the release
     - the queued writes performed, wake clear
     - both resets
   * - ``handshake_resets``
     - 36 resets (core, fabric, both in turn) with frames running. Half are
       swept from 0 to 44 ns after a configuration write, half from 0 to 88 ns
       after the vote of block (0,11), which comes about 16 ns before the
       frame's last vector. After a fabric reset a write is queued for the
       first cycle.
     - SAD_THRESHOLD read back after each, log drained after each, CFG_BUSY
       low at the end
     - resets in each cycle of a crossing
   * - ``errors``
     - every address from 0x000 to 0x03F at all eight sizes, read and write,
       except word reads of LOG_DATA and LOG_STATUS, addresses up to 0xFFF,
       second-slave and IDLE traffic, with four records in the log
     - no error changes a register or removes a record, and the next frames
       still match
     - AHB errors
   * - ``log``
     - twelve records into the log, reads of the empty log, 48 reads while a
       frame's records arrive, the same with a full log
     - LOG_STATUS 0x000C0408 after twelve records, every record once and in
       order, with a full log the records read and the DROPPED count agree
     - log, requests that meet
   * - ``edges``
     - 300 beats before the first pix_sof, pix_sof after 700 beats, after
       1,535 beats and twice in a row, 40 beats past 1,536, then 35% gaps and
       full rate, then a flat black area followed by the same area white,
       with three white pixels in the black one, at a SAD_THRESHOLD of 16,321
     - three dropped frames in the model, frames after a drop not searched,
       at least 12 vectors with a SAD of 8,192 or more; the white frame
       alone gives 42, from 9,164 to 16,320, won at every dy from -4 to 3,
       and at least one of them must be moving
     - R2 (short frame), S5, back-pressure

The runs take about 11 s together with Verilator 5.046 on one thread at the
RTL's NUM_DX of 20. ``wake`` and ``handshake_resets`` take between 2 and 3 s
each, and every other run about 1 s or less.

Hub latency
===========

Besides the four-state run below, the latency check is the only run that
looks inside the design. ``make latency`` builds the bench with
``tb/ofw_latency_monitor.sv``, which ``tb/ofw_latency_bind.sv`` binds into
``ofw_top``, and runs ``workload``. For
every block the monitor counts the cycles from the edge at which an SRAM
samples the address of the block's last reference read to the edge at which
``ofw_reduce`` registers the block's winning vector. It prints the worst count
as ``FIGURE hub_latency N`` and fails when N is over 14, when no block was
measured, or when a just-in-time read is not found at its SRAM's pins one
cycle after the request, so that a change in the frame store cannot make it
count from the wrong edge.

A block's last reference read is its last just-in-time read for position 7,
because its staging reads are all made during the block before. In block rows
0 to 10 that read is made at step 6 and feeds step 7, which is the path of the
specification's latency table. Block row 11 has no rows past 95 to read, so
its last read comes at step 3 and the count is three cycles longer. At NUM_DX
20 no reference read is made for columns 14 and 15, since their newest word
lies past the frame, and the monitor lists them as not counted.

Both targets were run on the RTL of commit 77c5cc6, which is the RTL as it
stands:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - run
     - rows 0 to 10
     - row 11
     - ``hub_latency``
   * - ``workload``, ``+seed=1``, NUM_DX 20, 1,008 blocks (six frames of 168)
     - 11
     - 14
     - 14, pass
   * - the same on the copy made by ``make latency-bad``
     - 15
     - 18
     - 18, fail

Row 11 is therefore at the limit, and the three spare stages that the
specification counts hold for rows 0 to 10 only. ``make latency-bad`` applies
``tests/cases/latency_result_delay.sed`` to a copy of the RTL, which puts four
register stages in front of the hub's result registers. The check fails
there while the functional checks still pass, since the ports cannot show the
delay.

Running
=======

The bench builds with ``verilator --binary --timing`` from the design's files,
the plain-write SRAM model, a model of the kit clock gate, and then
``model/ofw_model_pkg.sv``, ``tb/ofw_scene_pkg.sv``, ``tb/ofw_tb_pkg.sv`` and
``tb/ofw_tb.sv``. Each run is ``+test=NAME``, with ``+seed=N`` where the run
draws random values, and the sign-off command adds ``+period_ns=1``. The
model's self-test builds from ``model/ofw_model_pkg.sv`` and
``tb/ofw_model_test.sv`` alone and ends with ``MODEL PASS``.

Coverage
========

The sign-off command's coverage check builds the bench with Verilator line
coverage and runs all twelve runs. It counts the lines and the branches (both
arms of every ``if`` and ``?:``, every case item) of the RTL under test, with
all instances of a module counted as one, and requires 90% of each. At the
tile level only the tile's own modules count, tested as ``u_tile0`` to
``u_tile7`` in the top's bench. Both levels run it in CI (``make
ci-function-tile`` and ``make ci-function-top``).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - lines
     - branches
   * - ``ofw_tile``
     - 81 of 81 (100%)
     - 15 of 15 (100%)
   * - ``ofw_top``
     - 788 of 788 (100%)
     - 258 of 258 (100%)

These figures come from ``signoff run signoff/ofw_tile.toml --only
design,bench,coverage`` and the same for ``ofw_top``, with signoff 1.6d and
Verilator 5.046, on the RTL of commit 77c5cc6 and the runs described above. At
each level the coverage build takes about two minutes and its runs about 10 s.
With the design and bench checks beside it, the whole call takes 4.5 to 5.5
minutes at three threads.

Note that line and branch coverage is saturated here and says little about the
checkers. The ``workload`` run alone reaches 784 of the top's 788 lines and
255 of its 258 branches, and every other run alone is near 99% of the lines.
What it cannot show is a value that a register never takes. A toggle count of
the RTL over all twelve runs (Verilator ``--coverage-toggle``, outside the
sign-off command) found that no rule count reached 16, no frame was voted with
a SAD_THRESHOLD of 8,192 or more, and ``ahb_hsize`` never went above 3. A
four-bit rule counter, a threshold compare on 13 bits or a size check on
``ahb_hsize[1:0]`` alone would have passed every run. The ``rules``, ``edges``
and ``errors`` runs reach those values since commit c0ff711, and each of the
three faults, put into a copy of the RTL, failed its run there.

The toggle count still shows frame numbers below 64 and DROPPED below 8 in
every run, besides the gaps listed below. Bits that are constant by design
never toggle either, for example ``row_dy_ok`` of tile 4 (dy = 0), bit 10 of
``cur_dx_ok`` (dx = 0) and the unused bit 3 of the rule registers. Whether a
checker sees a fault is measured by the mutant check.

Scan shift
==========

``make scan-shift`` shifts every scan chain of the final gate netlists, the
tile's one chain and the top's nine. At the top, each tile macro is replaced
by the tile's netlist and each SRAM by ``model/fakeram_256x128.v``. The run
uses Icarus because the kit's flop and clock gate models are built from UDP
tables, which Verilator does not read. These models are written for the R
flavour only, so the make file repeats them under the L and SL names. It also
gives every flop output a delay of 10 ps, so that a flop late on the
zero-delay clock tree cannot sample its SI after the flop ahead of it has
switched, whatever the simulator's event order.

The expected chains come from the stitched database, not from the netlist
under test. ``scripts/scan_chains.tcl`` walks each chain from ``scan_in`` to
``scan_out`` through buffers and inverters, counts the scan flops on it, and
adds a tile macro's chain from the tile's own table. Every SDFH stage
inverts, so a chain's inversion is the parity of its flops and inverters. The
script stops with an error if a chain splits, breaks or mixes clocks, or if a
scan flop is on no chain.

The bench, ``tb/ofw_scan_shift_tb.sv``, holds ``test_mode`` and ``scan_en``
high, both resets asserted and every functional input low. It shifts one
clock at a time at 10 ns with the other clock stopped, so a flop on the wrong
clock would cut its chain. Each chain gets its own xorshift stream, 256 bits
longer than the chain, and its output is sampled before each rising edge. The
bench then searches for the smallest delay and polarity at which every later
sample equals the stream, over at least 64 samples. A chain passes when that
delay equals its flop count and the polarity its inversion. For example, chain
0 of the top holds the tile's 2,201 flops and then 979 hub flops, so its
first bit must come out after exactly 3,180 shifts and not inverted. The
flops start unknown, so nothing matches before the whole chain has been
flushed.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 30 12 16

   * - level
     - chain
     - clock
     - length (flops)
     - inversion
     - result
   * - ``ofw_tile``
     - 0
     - core_clk
     - 2,201
     - 1
     - pass
   * - ``ofw_top``
     - 0, 2, 7
     - core_clk
     - 3,180, 3,178, 3,176 (979, 977, 975 hub, 2,201 tile)
     - 0
     - pass
   * - ``ofw_top``
     - 1, 3 to 6
     - core_clk
     - 3,179, 3,181, 3,179, 3,185, 3,173 (2,201 tile)
     - 1
     - pass
   * - ``ofw_top``
     - 8
     - fab_clk
     - 431
     - 1
     - pass
   * - ``ofw_tile``, bad copy
     - 0
     - core_clk
     - 2,200, expected 2,201
     - 0, expected 1
     - fail

The tile row comes from ``make scan-shift-tile`` on the routed tile
(``6_final.v`` and ``6_final.odb`` at NUM_DX 20), the top rows from
``make scan-shift-top`` on the routed block of ``runs/top_route_quarter.rst``
(flow of commit 5b4b7f9), whose chains run from each scan input through its
tile first, with that tile inside. With Icarus 13.0 on one thread the tile
takes about 2 minutes. The top shifts about 3,440 bits a chain and takes
about 40 minutes, nearly all of it in the core_clk shifts.

By default the targets read ``6_final.v`` and ``6_final.odb`` of both
levels. A database without a netlist of its own, such as a placed top, can
stand in through ``SCAN_TOP_ODB`` and a netlist named under
``build/scan_shift/netlists/``, which is then written from it with
``write_verilog``, without taps and fillers. The unchanged kit models,
without the 10 ps, gave the same result on an earlier routing of the tile
and on the placed top.

``make scan-shift-bad`` runs the tile on a copy of its netlist made by
``tests/cases/scan_shift_skip_flop.py``, against the table of the intact
database. The script finds three flops linked directly on the chain and swaps
the SI nets of the second and the third, so the first feeds the third and the
second feeds itself. The run fails, as the last table row shows.

Four-state reset run
====================

The unknown-value checks of the bench only act in a four-state simulator, so
a separate Icarus run, ``make four-state`` (``tb/ofw_four_state_tb.sv``),
starts the whole top from unknown state, sends three frames, resets both
domains for 20 ns in mid-frame and sends three more. It fails if any control
output, AHB response or hub control signal is unknown after a reset has
acted, or if not exactly 768 vectors come out (four searched frames).
``make four-state-bad`` runs it on a copy whose clock gates stay closed in
reset (``tests/cases/four_state_gate_without_reset.sed``), which must fail.
Both are part of ``make ci``, which passed from a clean clone at commit
eccb99d.

Reset paths at the ports
========================

A neighbour samples every output on its clock, so an output must not follow
a reset pin between edges. No simulation shows this, so the check is a
timing one. ``make reset-ports`` (``scripts/check_reset_ports.tcl``) reads
the routed top with its parasitics in OpenSTA at SS, lets the timer pass
through the set and clear arcs of the reset synchronizers
(``sta_preset_clear_arcs_enabled``), and fails if any path runs from
``core_rst_n`` or ``fab_rst_n`` to an output, or if an output that is not
tied has no path from a register of its clock. Each output's worst setup
slack against its clock goes to ``build/reset_ports/final/ports.txt``. CI
runs the same check on the synthesized top. ``make reset-ports-bad`` runs
it on ``tests/cases/reset_ports_ready_after_clear.v``, a ready port gated
by a synchronizer that the pin clears, where it must fail.

On the synthesized top of the RTL before the intake and the fabric side
took their reset at a clock edge it failed on 33 of the 81 outputs:
``pix_ready`` (4 paths from ``core_rst_n``), ``ahb_hreadyout`` (16),
``ahb_hresp`` and 30 bits of ``ahb_hrdata`` (from ``fab_rst_n``), see
``runs/reset_ports.rst``.

Other values of NUM_DX
======================

The bench follows the RTL's single value of NUM_DX. ``make bench-dx
BENCH_DX=12`` builds it on a copy of the RTL with NUM_DX = 12 and runs
``workload``, ``random``, ``wake`` and ``edges``. On the RTL of commit
37d39e7 the first three passed, ``workload`` with a longest interval between
last vectors of 1,548 cycles, and ``edges`` failed (``no moving block with a
SAD of 8,192 or more``). It failed the same way on the RTL of commit
6122f20 and passed at commit bbef50e. The cause has not been traced, and
the failure stays listed as a miss. The other runs carry cases written for
NUM_DX = 20 and were not run at 12.

Not covered
===========

The bench does not reach RECEIVED wrapping at 256 or DROPPED saturating at
255, and it does not fill the core's queue of four records, which needs the
fabric side held in reset over more than four firings. It does not drive
scan, which the scan shift run covers on the gate netlists.

Three kinds of internal change cannot show at the ports, and no run aims at
them:

* a tile's result register that loads in every cycle rather than only at
  ``best_valid``, since the hub takes the result only in the cycle after it
  is loaded;
* a handshake receiver that captures the configuration copy or the clear's
  RECEIVED again while the request stays high. The copy is held over that
  time, and a copy that changed before the request fell would land a few
  cycles early, inside the margin that the per-frame configuration rule and
  the clear's timing leave open;
* reference SRAM reads in idle steps, since a read changes no word and an
  SRAM in the reference role is never written.

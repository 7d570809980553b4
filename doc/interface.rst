=====================
Nowcast-OFW interface
=====================

This document lists what is seen at the ports and registers of ``ofw_top``,
closely enough to verify the block from. Timing behaviour that is not given
here (for example the exact cycle of a vector) is free, within the throughput
and latency of the specification (*Nowcast-OFW specification*).

Ports
=====

Outputs come from registers. ahb_hrdata is selected from registers in the
data phase, and pix_ready, ahb_hreadyout and ahb_hresp are formed from
registers, the intake's and the fabric side's resets among them, so every
output changes only at an edge of its clock. Inputs are sampled on the rising
edge of their clock.

Clocks and resets
-----------------

==============  ===  =====  ===================================================
port            dir  width  meaning
==============  ===  =====  ===================================================
core_clk        in   1      core clock, 1.0 GHz
core_rst_n      in   1      core reset, active low, asserted asynchronously
fab_clk         in   1      fabric clock, 250 MHz, asynchronous to core_clk
fab_rst_n       in   1      fabric reset, active low, asserted asynchronously
==============  ===  =====  ===================================================

Pixel stream (core_clk)
-----------------------

==============  ===  =====  ===================================================
port            dir  width  meaning
==============  ===  =====  ===================================================
pix_valid       in   1      beat offered
pix_sof         in   1      first beat of a frame
pix_data        in   64     eight pixels, pixel ``8q + k`` on ``[8k+7:8k]``
pix_ready       out  1      beat accepted in a cycle with pix_valid high
==============  ===  =====  ===================================================

AHB-Lite slave (fab_clk)
------------------------

==============  ===  =====  ===================================================
port            dir  width  meaning
==============  ===  =====  ===================================================
ahb_hsel        in   1      slave select
ahb_haddr       in   12     byte address
ahb_htrans      in   2      IDLE, BUSY, NONSEQ, SEQ
ahb_hwrite      in   1      write
ahb_hsize       in   3      transfer size, only 2 (word) is accepted
ahb_hready      in   1      the bus is ready, the previous transfer has ended
ahb_hwdata      in   32     write data, in the data phase
ahb_hreadyout   out  1      this slave's data phase ends
ahb_hresp       out  1      ERROR response
ahb_hrdata      out  32     read data, in the data phase
==============  ===  =====  ===================================================

Wake and vectors (core_clk)
---------------------------

==============  ===  =====  ===================================================
port            dir  width  meaning
==============  ===  =====  ===================================================
wake_irq        out  1      some rule has fired since the last effective clear
wake_rules      out  4      one bit per rule, set when the rule fires
vec_valid       out  1      one pulse per voted block
vec_bx          out  4      block column, 0 to 15
vec_by          out  4      block row, 0 to 11
vec_dx          out  5      offset ``dx``, two's complement
vec_dy          out  3      offset ``dy``, two's complement
vec_sad         out  14     SAD of the winning candidate
vec_moving      out  1      the block is moving
==============  ===  =====  ===================================================

Every ``vec_`` output other than vec_valid is zero in a cycle in which vec_valid
is low. The offset is where the block's content stood in the reference frame,
so the motion is ``(-vec_dx, -vec_dy)``.

Test (core_clk and fab_clk)
---------------------------

==============  ===  =====  ===================================================
port            dir  width  meaning
==============  ===  =====  ===================================================
test_mode       in   1      clock gates open, held high in shift mode
scan_en         in   1      scan shift
scan_in         in   9      chain inputs, 0 to 7 core_clk, 8 fab_clk
scan_out        out  9      chain outputs, 0 to 7 core_clk, 8 fab_clk
==============  ===  =====  ===================================================

Core chain ``n`` runs from ``scan_in[n]`` through ``u_tile<n>``, as the RTL
connects it, and then through hub core registers to ``scan_out[n]``. In
functional mode test_mode and scan_en must be low, and scan_out is not
defined by the RTL (the chains are added by the flow).

Pixel stream behaviour
======================

A beat is accepted in each cycle with pix_valid and pix_ready high. pix_ready
falls at the second core_clk edge after core_rst_n falls, or at the third when
the fall comes within a flip-flop's setup window of the first, so no beat is
accepted from the fourth edge on. Beats accepted before then are lost with the
frame in progress. pix_ready rises two cycles after the internal reset
releases, at the fourth core_clk edge after core_rst_n rises (or the fifth,
as the synchronizer resolves). It is also low while a
complete frame waits for the search to release a slot. The stream may pause at
any beat. The error cases (beats before the first pix_sof, an early pix_sof,
beats past 1,536) are listed in the specification.

Registers
=========

Registers are 32 bits wide at word addresses. Bits not listed read as zero and
ignore writes.

========  ==============  ======  ===========  ==================================
offset    name            access  reset        meaning
========  ==============  ======  ===========  ==================================
0x000     ID              RO      0x4F465701   block identity
0x004     CTRL            RW      0x00000001   [0] VEC_EN, vector port on
0x008     SAD_THRESHOLD   RW      0x00000400   [13:0] a block moves only with SAD below this
0x00C     MIN_AGREE       RW      0x00000002   [3:0] agreeing neighbours needed, 0 to 15
0x010     RULE0           RW      0x00000000   rule 0, fields below
0x014     RULE1           RW      0x00000000   rule 1
0x018     RULE2           RW      0x00000000   rule 2
0x01C     RULE3           RW      0x00000000   rule 3
0x020     STATUS          RO      0x00000100   [0] WAKE_IRQ, [4:1] WAKE_RULES, [8] CFG_BUSY
0x024     WAKE_CLEAR      WO      none         any write requests a wake clear, reads as 0
0x028     LOG_DATA        RO      0x00000000   oldest event record, a read removes it
0x02C     LOG_STATUS      RO      0x00000000   [3:0] LEVEL, [15:8] DROPPED, [23:16] RECEIVED
========  ==============  ======  ===========  ==================================

Rule registers
--------------

=======  ==========  =====================================================
bits     field       meaning
=======  ==========  =====================================================
[0]      EN          rule enabled
[2:1]    DIR         direction of motion: 0 +x, 1 -x, 2 +y, 3 -y
[7:4]    LINE        line at ``8*LINE`` pixels, vertical for +x and -x
[11:8]   SPAN_LO     first block along the line (``by`` or ``bx``)
[15:12]  SPAN_HI     last block along the line
[23:16]  MIN_COUNT   crossing moving blocks needed to fire, 0 acts as 1
=======  ==========  =====================================================

Status and log
--------------

STATUS.WAKE_IRQ and STATUS.WAKE_RULES are copies of wake_irq and wake_rules
through synchronizers, so they lag the ports by up to three fabric cycles.
After a fabric reset they read 0 until two fabric cycles after the internal
reset releases, so a STATUS read held over the release, or the first transfer
after it, returns them as 0.
STATUS.CFG_BUSY is high from a configuration write until the core has
acknowledged the snapshot that carries it. After a fabric reset, and while a
core reset is seen, it reads 1 until the core has acknowledged the snapshot
with the current values.

LOG_DATA returns the oldest record with VALID set, and the read removes it. A
read of an empty log returns zero and removes nothing.

=======  =======  ===========================================
bits     field    meaning
=======  =======  ===========================================
[31]     VALID    a record was returned
[17:16]  RULE     rule that fired
[15:8]   FRAME    frame number, modulo 256
[7:0]    COUNT    crossing moving blocks, saturated at 255
=======  =======  ===========================================

LOG_STATUS.LEVEL is the number of records in the log (0 to 8). DROPPED counts
records that arrived with the log full, and saturates at 255. RECEIVED counts
every record that arrived, stored or dropped, modulo 256.

Transfers
---------

Only word transfers (ahb_hsize = 2) to word-aligned addresses are performed.
Every other access gets the two-cycle ERROR response and changes nothing.

======================================  ==========================================
access                                  response
======================================  ==========================================
read or write of a register as listed   OKAY, no wait state
write to ID, STATUS, LOG_DATA or
LOG_STATUS                              ERROR
read of WAKE_CLEAR                      OKAY, data 0
address 0x030 and above                 ERROR
ahb_hsize other than 2                  ERROR
address not a multiple of 4             ERROR
IDLE or BUSY                            OKAY, no wait state, nothing done
======================================  ==========================================

A transfer is taken when ahb_hsel is high, ahb_htrans is NONSEQ or SEQ, and
ahb_hready is high. Write data is taken at the end of the data phase.

Resets at the AHB port
----------------------

While fab_rst_n is low the fabric must keep ahb_htrans at IDLE and
ahb_hready high, as an AHB-Lite interconnect does in reset, and
ahb_hreadyout is then high from the first fab_clk edge. The internal fabric
reset is asserted at the second fab_clk edge after fab_rst_n falls, or at the
third when the fall comes within a flip-flop's setup window of the first. A
transfer whose data phase ends before then is performed as usual, and the
reset then returns what it wrote to the reset values (a wake clear it
requested may still reach the core). A transfer whose address phase is taken
before the internal fabric reset has released is held in its data phase, with ahb_hreadyout low, until the
internal reset has released, and is then performed with the registers at
their reset values.

Requests that meet
==================

==================================================  =================================================
requests                                            outcome
==================================================  =================================================
AHB write to a configuration register in the cycle  The snapshot holds the old value. The write marks
its snapshot is taken                               the configuration again, so a second snapshot
                                                    with the new value follows.
configuration write in mid-frame                    Applied from the next frame whose search starts
                                                    at least 64 core cycles after the write. The
                                                    unvoted blocks of the frame in progress keep its
                                                    configuration.
wake clear arriving in the cycle a rule fires       The firing wins: its bit and wake_irq are set.
wake clear written after a firing that has not      The clear is ignored, because the RECEIVED count
reached the log                                     it carries is below the core's record count.
LOG_DATA read whose data phase ends at the fab_clk  The read returns the oldest record before the
edge that stores a record                           arrival (or zero if the log was empty), and the
                                                    record is stored. With a full log the read frees
                                                    a place, so the record is stored, not dropped.
LOG_STATUS read whose data phase ends at the        The read returns the counts before the arrival.
fab_clk edge that stores a record
record stored at the edge that starts a read's      The read sees it. LOG_STATUS shows it, and with
data phase                                          a full log it is dropped.
two configuration writes before one snapshot        The snapshot carries both.
pix_valid in the cycles after core_rst_n falls      The beat is accepted while pix_ready is still
                                                    high, up to the third core_clk edge, and is lost
                                                    with the frame in progress.
AHB transfer in the first cycle after fab_rst_n     Held until the internal reset releases, then
rises                                               performed.
==================================================  =================================================

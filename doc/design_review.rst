=============
Design review
=============

The plan was read against the requirements by readers who had no part in it,
in two rounds. Each finding below was worked through as a concrete case, and
the plan was changed where the case held. No requirement was eased. The last
column names the bench run (``+test=NAME`` of the top-level testbench, see
*Nowcast-OFW verification*) or the layout run that covers the finding.

First round
===========

====  ===============================================  ========  ===============================================  ==============================
id    failing case                                     severity  fix                                              covered by
====  ===============================================  ========  ===============================================  ==============================
R1    The first plan sent the read data of eight       high      Bank and slot selection sits beside the SRAMs,   global routes of ofw_top in
      SRAMs, the write word, the addresses and the               so only three selected words (384 bits) cross    runs/top_placement_dx20.rst
      buses to u_tile2 and u_tile3 across the                    the row. The u_tile2 and u_tile3 buses run in    (M6 over the SRAM row) and
      leftmost SRAM, about 1,725 wires against 984               the lower hub channel. At 19 um that channel     runs/top_trial_channel_and_tree.rst
      usable M6 tracks.                                          overflowed M6 beneath u_sram2 to u_sram4 in      (27 um channel)
                                                                 the top's second global route, so it is now
                                                                 27 um, with no overflow.
R2    After a core reset the first complete frame      high      A reference-valid flag, cleared by a core reset  core_reset, edges
      was searched against a slot not written since              and by a dropped frame. The first complete
      the reset, giving 192 vectors of stale or                  frame after it only becomes the reference.
      unknown data.
R3    A person walking right gives ``dx = -4``, so a   high      The vector port keeps the offset, the rules use  rules
      +x rule that tested ``dx >= 1`` fired for the              the motion ``(-dx, -dy)``. The sign is stated
      opposite direction.                                        once, in the specification.
R4    The wake clear travelled with the configuration  high      The clear has its own handshake and acts on      wake
      snapshot and waited for a frame start, so with             arrival. A firing in the same cycle wins.
      the stream stopped wake stayed high for good.
R5    A write issued in the first cycle after          high      ahb_hreadyout holds a transfer taken during the  fab_reset, core_reset
      fab_rst_n rises was answered OKAY while the                internal reset in its data phase. pix_ready is
      slave was still in reset, and a beat could be              gated by the intake's reset, asserted at an
      taken in the cycle core_rst_n falls.                       edge two registers after the synchronizer.
R6    A register behind a clock gate whose enable is   high      Every gate's enable is ORed with its domain's    make four-state (Icarus),
      low in reset never sees an edge in reset, so it            reset in ``ofw_clock_gate``.                     core_reset
      stays unknown at power-up.
R7    At NUM_DX = 20, word column 0 is nobody's        medium    The first block of each row is loaded afresh,    edges at NUM_DX 20, and
      newest column, so blocks 0 to 2 searched stale             from idle-step reads of word 0 at NUM_DX = 20.   make bench-dx at NUM_DX 12
      pixels.
R8    With frames back to back, a threshold written    medium    Configuration and rule counters are tagged by    config
      in mid-frame applied to the previous frame's               frame and switch at the vote stage's first vote
      17 unvoted blocks.                                         of a frame.
R9    The vote trigger "block (bx+1, by+1) known"      medium    The trigger is block (min(bx+1, 15), by+1).      rules
      never fires for bx = 15, so that column was
      voted from the wrong rows.
R10   The platform's SRAM model ORs each write into    medium    The project's own plain-write model is named     workload (six frames)
      the old word, so from the fourth frame a slot              for every simulation.
      held the OR of two frames.
R11   The first window and launch registers came to    medium    The window shifts one row a step, so the launch  first synthesis, cells by
      about 10,000 cells, so the hub was near 30,000             registers are its own first rows. The hub is     module, in
      cells against 19,000.                                      recounted from its register inventory. The       runs/top_placement_dx20.rst
                                                                 first synthesis still gave 30,303 cells, most
                                                                 of them the window's 5,219 flops with their
                                                                 output inverters, within the planned 38,000.
====  ===============================================  ========  ===============================================  ==============================

Second round
============

====  ===============================================  ========  ===============================================  ==============================
id    failing case                                     severity  fix                                              covered by
====  ===============================================  ========  ===============================================  ==============================
S1    The line rules counted near-side blocks, whose   high      A block counts when it lies beyond the line and  rules
      content had not reached the line yet, and                  its content stood before it in the reference.
      missed blocks that had crossed. The model
      copied the same rule.
S2    The fabric drives ahb_hready high after          high      Address phases are captured in registers         fab_reset
      fab_rst_n rises. A transfer accepted while the             without reset whenever ahb_hready is high, and
      slave's registers are still in reset was lost,             performed once the internal reset releases.
      even though ahb_hreadyout stretched its data
      phase.
S3    A clear in transfer erased a firing that         high      Each clear carries the log's RECEIVED count,     wake
      happened after software wrote it, so software              and the core clears only when that equals its
      slept with a record in the log.                            own record count.
S5    A frame with more than 1,536 beats had started   medium    Beat 1,536 completes the frame and its results   edges
      its search when the extra beat marked it as                stand. Later beats are discarded and only the
      dropped, so its results were undefined.                    next complete frame goes unsearched.
====  ===============================================  ========  ===============================================  ==============================

One case of the second round did not hold. It said that the top's static
drop check sees no current for the eight tiles, because their timing models
carry no power. The sign-off command takes a hardened block's power from the
block's own sign-off run and adds it to each instance, so the tiles are
loaded at the top without a separate figure. The block's sign-off run of
``runs/top_route_quarter.rst`` shows this: its drop analysis gives each of
u_tile0 to u_tile7 11.09 mW, the tile's own ``power_mw`` in
``runs/signoff.csv``.

=========================
Reset paths at the ports
=========================

``make reset-ports`` on the synthesized top, OpenSTA at SS without
parasitics, clocks ideal, with the timer passing through the set and clear
arcs (``sta_preset_clear_arcs_enabled``). Both runs read the same tile view
kind (the placed tile's, as in CI) and check all 81 outputs.

Before, commit 6122f20. The intake formed ``pix_ready = ready & rst_n`` and
the register file ``ahb_hreadyout``, ``ahb_hresp`` and the read data from
``rst_n``, the synchronizer output that the pin clears. Each of these
outputs could therefore fall one pin-to-port delay after a reset pin, at
any point of the cycle, and the only constraint on that path was the reset
pins' ``set_max_delay 1000 -ignore_clock_latency``. The check failed:

.. code-block:: text

   check_reset_ports: FAIL pix_ready has 4 paths from a reset pin, first from core_rst_n
   check_reset_ports: FAIL ahb_hreadyout has 16 paths from a reset pin, first from fab_rst_n
   check_reset_ports: FAIL ahb_hresp has 4 paths from a reset pin, first from fab_rst_n
   check_reset_ports: FAIL 33 of 81 ports

After, commit 37d39e7. The intake and the whole fabric side take the
internal reset through two more registers of their clock, so every path
into these outputs starts at a register:

.. code-block:: text

   check_reset_ports: PASS 81 ports, none reached from core_rst_n, fab_rst_n

==============  ========  ==============================  =====  ==============================  =====
output          clock     worst start, before             paths  worst start, after              paths
==============  ========  ==============================  =====  ==============================  =====
pix_ready       core_clk  u_core_reset_sync/rst_n_sync    4      u_intake/ready                  0
ahb_hreadyout   fab_clk   u_fab_reset_sync/rst_n_sync     16     fab_rst_int_n                   0
ahb_hresp       fab_clk   u_fab_reset_sync/rst_n_sync     4      fab_rst_int_n                   0
ahb_hrdata[0]   fab_clk   u_regfile/u_log/read_pointer    64     u_regfile/u_log/read_pointer    0
ahb_hrdata[31]  fab_clk   u_regfile/u_log/level           4      u_regfile/u_log/level           0
==============  ========  ==============================  =====  ==============================  =====

"paths" counts the paths from a reset pin (at most 100 per output). Setup
slack against the clocks was positive in both runs (``pix_ready`` 218.0 ps
before and 287.2 ps after, without parasitics). ``make reset-ports-bad``
failed on its case as it must (``pix_ready has 4 paths from a reset pin``).

Routed block
============

The block of the clean build of commit 37d39e7, with the threshold-voltage
round of commit b05703c (``runs/build_37d39e7_clean.rst``). ``make
reset-ports`` on its routed netlist and SPEF at SS:

.. code-block:: text

   check_reset_ports: PASS 81 ports, none reached from core_rst_n, fab_rst_n

   port               clock     slack_ps  startpoint                                   reset_paths
   pix_ready          core_clk       91.2 u_intake/ready$_SDFFE_PN1P_/QN               0
   ahb_hreadyout      fab_clk      1727.0 u_regfile/phase_error$_DFFE_PP_/QN           0
   ahb_hresp          fab_clk      1705.6 fab_rst_int_n$_DFF_P_/QN                     0
   ahb_hrdata[4]      fab_clk      1445.1 u_regfile/u_log/read_pointer[1]$_SDFF_PN0_/QN 0

(excerpt). The sign-off of the same block (``signoff run --record``) times
these outputs against their own clocks' port budgets, 500 ps of core_clk
for ``pix_ready`` and 1,800 ps of fab_clk for the AHB outputs, with the
worst path of each in ``timing/func/<corner>/sta.tsv`` (slack in ns, then
the output and its startpoint):

.. code-block:: text

   SS  slack  max  output setup  1  0.091391  pix_ready      u_intake/ready$_SDFFE_PN1P_/QN
   SS  slack  max  output setup  1  1.445080  ahb_hrdata[4]  u_regfile/u_log/read_pointer[1]$_SDFF_PN0_/QN
   SS  slack  max  output setup  1  1.705556  ahb_hresp      fab_rst_int_n$_DFF_P_/QN
   SS  slack  max  output setup  1  1.727029  ahb_hreadyout  u_regfile/phase_error$_DFFE_PP_/QN
   FF  slack  max  output setup  1  1.892156  ahb_hreadyout  fab_rst_int_n$_DFF_P_/QN
   FF  slack  min  output hold   1  0.112943  ahb_hrdata[19] u_regfile/g_rule[1].value[19]$_DFF_P_/QN
   FF  slack  min  output hold   1  0.114334  ahb_hresp      u_regfile/error_second$_SDFF_PN0_/QN
   FF  slack  min  output hold   1  0.120372  ahb_hreadyout  u_regfile/phase_valid$_DFFE_PP_/QN
   FF  slack  min  output hold   1  0.157866  pix_ready      intake_rst_n$_DFF_P_/QN

The reset's own registers, ``intake_rst_n`` on core_clk and
``fab_rst_int_n`` on fab_clk, are the worst starts of ``pix_ready``'s hold
and of ``ahb_hresp``'s setup at SS and ``ahb_hreadyout``'s at FF: the
reset reaches these outputs as a timed path from a clock edge. The reset
pins reach no output (the check above); their own paths are timed by
``set_max_delay`` alone, as sign-off's ``constrained`` check notes.

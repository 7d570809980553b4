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
before and 287.2 ps after, without parasitics). The routed block's figures
come from the same target in ``make signoff``. ``make reset-ports-bad``
failed on its case as it must (``pix_ready has 4 paths from a reset pin``).

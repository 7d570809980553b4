========================================
First mutant run of ofw_top
========================================

``signoff run signoff/ofw_top.toml --only mutants -j 8`` on commit e6faef1
took 581 s and passed both bars (26 of 30 over all modules, 14 of 20 in
control logic). Six mutants survived:

=====  ================================================  ===============================================
draw   mutant                                            answer
=====  ================================================  ===============================================
5      ``ofw_reduce.sv:94``, bit 13 of the winning SAD   No run had a winning SAD of 8,192 or more. The
       stuck at 0                                        edges run now ends with a black and a white frame
                                                         (best SADs 9,164 to 16,320).
8      ``ofw_rules.sv:54``, the 8 of the -x test         The -x case moved blocks in both columns. The
       changed to 0, so column L counts instead of L-1   rules run now moves objects only into L-1 or only
                                                         out of L, in every rule slot.
9      ``u_tile6.u_gate_result`` enable stuck at 1       The result register reloads in cycles in which the
                                                         hub does not read it, so no port shows it.
19     ``u_clear_rx`` capture with ``~ack`` stuck at 0   The held request data is captured again while the
105    the same in ``u_cfg_rx``                          request stays high, with the same value.
107    ``u_scheduler.read_valid`` stuck at 1             Reads in idle cycles, of an SRAM that is never
                                                         written while it is read, change no output.
=====  ================================================  ===============================================

Both new cases were run against copies of the RTL with the mutation applied by
hand: each copy fails its run and the RTL passes all twelve. The last four
survivors have no legal stimulus at the ports that tells them apart. They stay
survivors, within the bars.

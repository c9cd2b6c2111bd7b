boyle_dir_900-r1: the shipped top timed flat at 1.111 ns
=========================================================

The shipped top, the final database of run boyle_dir-eco2, was timed flat with eight copies of the
partition of run dir_bank-r7 under it, with the grade's top constraints
(``constraints/boyle_dir_900.func.sdc``: ``core_clk`` at 1,111 ps and the port budgets of the
neighbours in absolute time) on the flow's extracted parasitics at SS. ``make baseline.900`` runs it
beside run dir_bank_900-r1, with the partition bound of the request link at 60% of the period
(666.6 ps) and that of the result link at 65% (722.2 ps).

Results
-------

7,226 endpoints miss, with a WNS of -119.0 ps::

    class                      endpoints   worst ps     total ps  worst path
    rebase walk                     2272     -119.0    -136518.0  u_bank0/u_walk.raise_base_q[0] -> u_bank0/u_walk.fill_time[23]
    SRAM read to register           1768      -83.2     -73583.6  u_bank4/u_time.u_macro/rd_out[81] -> u_bank4/u_result.res_data[34]
    inside partition, other          760      -82.1     -27893.2  u_bank4/u_issue.stage_replay_index[3] -> u_bank4/u_recall_buffer.replay_request[85]
    lookup SRAM to SRAM             2304      -81.5     -83666.0  u_bank3/u_time.u_macro/rd_out[96] -> u_bank3/u_time.u_macro/wd_in[109]
    top, other                        62      -74.4      -2868.5  u_slice_time.reported_mts[3] -> u_slice_time.mtime[14]
    top port                          12      -54.7       -243.3  u_bank7/u_recall_buffer.g_entry[5].stored[43] -> scan_out[51]
    register to SRAM                  48      -36.1      -1022.7  u_bank2/u_issue.stage_request[54] -> u_bank2/u_time.u_macro/wd_in[116]

Most misses are the partition's own (run dir_bank_900-r1), repeated in every bank. No partition
link misses, the far bank ``u_bank3`` at the end of the short leg included, so the wire plan and the
60/65% split hold at the shorter cycle. The top's own misses are the compare chain from
``reported_mts`` to ``mtime`` in ``u_slice_time`` (a ripple compare of some 800 ps behind 443 ps of
insertion) and the scan chain ends, whose 125 ps budget in functional mode costs the chain from the
north banks. None of the neighbours' ports (crossbar, data array, owner recall, AHB-Lite) misses.

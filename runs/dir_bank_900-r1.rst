dir_bank_900-r1: the shipped partition timed at 1.111 ns
=========================================================

The grade's first run times the shipped partition, the final database of run dir_bank-r7, with the
grade's constraints (``constraints/dir_bank_900.func.sdc``: ``core_clk`` at 1,111 ps, 40 ps of setup
uncertainty, 5% OCV, the port shares of 60% and 65% kept) on the flow's extracted parasitics at SS.
Nothing was laid out again. ``make baseline.900`` runs it and sorts every endpoint that misses setup
by the class of its path (``scripts/timing_classes.tcl``). The same target times the shipped top
flat, as run boyle_dir_900-r1.

Results
-------

954 endpoints miss, with a WNS of -119.0 ps::

    class                      endpoints   worst ps     total ps  worst path
    rebase walk                      251     -119.0     -16341.3  u_walk.raise_base_q[0] -> u_walk.fill_time[23]
    SRAM read to register            280      -94.1     -12498.0  u_time.u_macro/rd_out[81] -> u_result.res_data[34]
    lookup SRAM to SRAM              338      -92.4     -14743.5  u_time.u_macro/rd_out[96] -> u_time.u_macro/wd_in[109]
    other                             84      -82.1      -3366.7  u_issue.stage_replay_index[3] -> u_recall_buffer.replay_request[85]
    register to SRAM                   1      -16.5        -16.5  u_issue.stage_request[62] -> u_time.u_macro/wd_in[20]

No port of the partition and no clock-gate enable misses, so the link shares of the 800 MHz grade
leave the partition's side of each link inside the shorter cycle.

Cause
-----

The worst paths are long chains that synthesis built for the 1,250 ps clock, which its estimate
met with 2 ps to spare:

* The rebase walk adds the raise offset to its base and then takes three wrap-aware maxima in a row
  (``mts``, the new base, ``MTIME``) before ``fill_time``: 34 cells and 1,063 ps from the clock.
* The read of the time SRAM (240 ps with its 10% derate) runs into a ripple chain of 14 full adders
  (about 600 ps) before the result register and the update of the other SRAM.
* The lookup's SRAM-to-SRAM update has 1,111 - 218 - 50 - 40 = 803 ps before OCV for compare,
  update and wires, against 942 ps at 800 MHz, and the SRAM views are typical only, so that figure
  is an estimate.

Next
----

Synthesis was run again at 1,111 ps before any change of the RTL, since it builds its adders and
compares wide only where the clock asks for them. That run is dir_bank_900-r2.

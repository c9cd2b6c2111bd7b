Partition port budgets
======================

Every port of ``dir_bank`` is timed against ``core_clk`` at the mean clock arrival of the
partition's registers, at SS (0.63 V, 100 C) with 5% on-chip variation. The partition and the
top share each 1,250 ps cycle on the two links between them. The request link runs from the
top's hash register (edge 2 of the pipeline) to the bank input queue (edge 3), and the result
link runs from the bank result register (edge 5) to the top's return register (edge 6). Both
cross the top's channels, which are up to about 500 um long to the farthest bank.

Budgets
-------

====================================================  ==========  ============  =============
Ports                                                 Direction   Share         Delay (ps)
====================================================  ==========  ============  =============
``req_valid``, ``req_data``, ``res_credit``,          input       60%           750 max, 0 min
``recall_credit``, ``rst_n``
``res_valid``, ``res_data``, ``req_credit``,          output      65%           812.5 max,
``wb_credit``                                                                   0 min
``scan_in``, ``scan_out`` (shift, 10 ns)              both        50%           5,000 max
====================================================  ==========  ============  =============

An input delay is the time that the top uses before the signal reaches the partition pin. An
output delay is the time that the top needs after the pin, so the partition must deliver its
outputs within the remaining 35% (437.5 ps). The same numbers, seen from the top, are: the
request link must reach the partition pin 750 ps after the clock edge at the hash register, and
the result link has 812.5 ps from the partition pin to the return register, both less the setup
uncertainty of 40 ps.

Derivation
----------

The top's wire dominates both links. On M4 and M5 the kit gives about 20 ohm/um and
0.18 fF/um, so 500 um unbuffered is about 10 kohm and 90 fF, near 350 ps. Buffered in five
100 um segments with BUFx4 at SS, each segment takes about 60 ps, which gives 300 ps for the
channel.

Request link at the top:

=========================================  =========
Item                                       ps
=========================================  =========
Hash register clock to output (SS)         60
500 um buffered channel                    300
5% late derate on both                     18
Skew, spine register to partition port     35
Total                                      413
Budget (60% of 1,250)                      750
=========================================  =========

The remaining 337 ps cover the hash select logic that the top may put behind its register and
the routing detours of the L-shaped outline. Inside the partition every input is registered at
the boundary or passes at most two levels of logic before a flop, and these flops stand in the
east strip beside the pin band, so the 460 ps left after uncertainty are more than enough.

Result link at the top:

=========================================  =========
Item                                       ps
=========================================  =========
500 um buffered channel                    300
Return select over eight banks (4 levels)  100
5% late derate                             20
Return register setup                      20
Total                                      440
Budget (65% of 1,250)                      812.5
=========================================  =========

Inside the partition every output is driven straight from a flop in the east strip next to the
pin band. Its clock to output and the output buffer take about 100 ps of the 437.5 ps that
remain.

The minimum delays are 0 on every port, which asks the partition to hold each input for the
full hold time itself and leaves the top's hold repair to its own side of the link.

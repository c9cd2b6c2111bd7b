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

An input delay is the time that the top uses before the signal reaches the partition pin. An
output delay is the time that the top needs after the pin. The shares are fractions of the
period of the mode, so the shift budgets follow from the same shares at 10 ns.

====================================================  ==========  =====  ===========  ===========
Ports                                                 Direction   Share  func (ps)    shift (ps)
====================================================  ==========  =====  ===========  ===========
``req_valid``, ``req_data``, ``res_credit``,          input       60%    750          6,000
``recall_credit``, ``rst_n``
``res_valid``, ``res_data``, ``req_credit``,          output      65%    812.5        6,500
``wb_credit``
``scan_in``, ``scan_out``                             both        50%    625          5,000
====================================================  ==========  =====  ===========  ===========

Every budget is a maximum, and every minimum is 0. Each input is driven by a BUFx4 (RVT) and each
output loads 5 fF. ``scan_en`` is held by case analysis (0 in func, 1 in shift) and ``core_clk`` is
the clock, so neither has a delay.

The partition's own share is what the setup uncertainty of 40 ps leaves of the cycle:
1,250 - 750 - 40 = 460 ps from an input pin to its flop, and 1,250 - 812.5 - 40 = 397.5 ps from
the clock to an output pin. Seen from the top, the request link must reach the partition pin within
750 ps of the clock edge at the hash register, and the result link has 812.5 - 40 = 772.5 ps from
the partition pin to the return register. The top's constraints state both bounds without clock
latency, so on the result link the uncertainty is counted on both sides.

The same figures stand in three places, and they agree:

==============================  ===============================  ===========================  ==========================
Ports                           Partition's constraints          Sign-off port budgets        Top's functional
                                                                                              constraints
==============================  ===============================  ===========================  ==========================
request link inputs             0 to 750 ps (func),              0 to 0.75 ns (func),         at most 750 ps to the pin
                                0 to 6,000 ps (shift)            0 to 6.0 ns (shift)
result link outputs             0 to 812.5 ps (func),            0 to 0.8125 ns (func),       at most 772.5 ps from the
                                0 to 6,500 ps (shift)            0 to 6.5 ns (shift)          pin
scan ends                       0 to 625 ps (func),              0 to 0.625 ns (func),        not bounded at the pin
                                0 to 5,000 ps (shift)            0 to 5.0 ns (shift)
drivers and loads               BUFx4 (RVT), 5 fF                BUFx4 (RVT), 5 fF            BUFx4 (RVT), 5 fF at the
                                                                                              top's own ports
==============================  ===============================  ===========================  ==========================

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
Budget (65% of 1,250, less 40)             772.5
=========================================  =========

Inside the partition every output is driven straight from a flop in the east strip next to the
pin band. Its clock to output and the output buffer take about 100 ps of the 397.5 ps that
remain.

The minimum delays are 0 on every port, which asks the partition to hold each input for the
full hold time itself and leaves the top's hold repair to its own side of the link.

Results
-------

The partition met every budget in its sign-off run on dir_bank-r7, with a setup slack of 32.9 ps at
SS and a hold slack of 11.7 ps at FF. Over both levels, with the top's constraints and the
partition's final netlist and parasitics under each instance, the flat timing check on run
boyle_dir-eco2 (the top of ECO 2) with dir_bank-r7 met setup by 20.0 ps at SS and hold by 11.8 ps
at FF, so the two shares fit the cycle together on the final layouts. Sign-off of that top finds its
port registers within 36.8 ps of their mean clock arrival at SS, against a limit of 5% of the period
(62.5 ps).

Flat timing over both levels
============================

The project's flat timing check read the final netlists and extracted parasitics of the top (run
boyle_dir-r8, built in ``build/boyle_dir_fix``) and of the partition (run dir_bank-r6), the partition's under each of its eight
instance paths, with the top's functional constraints, one corner a session. The constraints are read
after the parasitics and with the tree marked built, so the port budgets count from the mean clock
arrival as sign-off counts them. An earlier version of the check read them before the parasitics, and
every port path then missed by about 400 ps.

::

    PASS setup ss               WNS 28.0 ps, TNS 0.0 ps
    PASS hold ss                WNS 21.9 ps, TNS 0.0 ps
    FAIL insertion ss           latest 662.5 ps at g_link[2].u_return.head_data[35]$_DFF_P_/CLK, 5768 of 41923 sinks over 595 ps
    FAIL skew ss                137.0 ps from 493.9 to 630.9 ps over both levels, limit 100 ps
    PASS setup ff               WNS 289.3 ps, TNS 0.0 ps
    PASS hold ff                WNS 7.6 ps, TNS 0.0 ps
    PASS insertion ff           latest 382.8 ps at u_dispatch.link_data[691]$_DFF_P_/CLK, 0 of 41923 sinks over 595 ps
    PASS skew ff                90.2 ps from 274.4 to 364.6 ps over both levels, limit 100 ps

The same check on run boyle_dir-r7, before the recall and register pins went back to the south edge
and the output tap advance fell from 50 to 25 ps, gave:

==================  =============  =============
Figure              r7             r8
==================  =============  =============
Setup, SS           28.0 ps        28.0 ps
Hold, SS            9.4 ps         21.9 ps
Hold, FF            3.6 ps         7.6 ps
Insertion, SS       636.0 ps       662.5 ps
Skew, SS            118.7 ps       137.0 ps
Skew, FF            98.9 ps        90.2 ps
==================  =============  =============

Insertion is the late arrival with the 5% derate, skew the spread of arrival without it. Setup and
hold over both levels are met at both corners. On r8 at SS the top's flops span 517 to 631 ps,
while each partition's flops lie within about 20 ps of each other, so the skew over both levels
comes from the top's own tree: the clock-gate trees of the return heads and the response skid
registers are the latest sinks, and the partition ports are reached at about 300 to 340 ps against
the 260 ps of the plan. Both SS figures are open. The table below and the committed CSV are from r8.

The clock arrival table at every partition clock port, flop group and SRAM clock pin, by instance, at
both corners, is ``clock_arrival.csv`` beside this record, written by ``scripts/clock_table.py``
from the check's per-corner output (``make checks.flat_timing``). ``clock_arrival.rst`` is the same
table by level and kind of sink.

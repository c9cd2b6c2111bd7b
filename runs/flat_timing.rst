Flat timing over both levels
============================

The project's flat timing check read the final netlists and extracted parasitics of the top (run
boyle_dir-r7) and of the partition (run dir_bank-r6), the partition's under each of its eight
instance paths, with the top's functional constraints, one corner a session. The constraints are read
after the parasitics and with the tree marked built, so the port budgets count from the mean clock
arrival as sign-off counts them. An earlier version of the check read them before the parasitics, and
every port path then missed by about 400 ps.

::

    PASS setup ss               WNS 28.0 ps, TNS 0.0 ps
    PASS hold ss                WNS 9.4 ps, TNS 0.0 ps
    FAIL insertion ss           latest 636.0 ps at u_response0.skid_data[53]$_DFF_P_/CLK, 9656 of 41923 sinks over 595 ps
    FAIL skew ss                118.7 ps from 487.0 to 605.7 ps over both levels, limit 100 ps
    PASS setup ff               WNS 257.8 ps, TNS 0.0 ps
    PASS hold ff                WNS 3.6 ps, TNS 0.0 ps
    PASS insertion ff           latest 375.3 ps at u_bank7/u_recall_buffer.g_entry[9].stored[45]$_DFF_P_/CLK, 0 of 41923 sinks over 595 ps
    PASS skew ff                98.9 ps from 258.5 to 357.4 ps over both levels, limit 100 ps

Insertion is the late arrival with the 5% derate, skew the spread of arrival without it. Setup and
hold over both levels are met at both corners. At SS the top's flops span 487 to 606 ps and the
partitions' flops 536 to 553 ps, so the skew over both levels comes from the top's own tree: the
clock-gate trees of the response skid registers are the latest sinks, and the partition ports are
reached at 301 to 343 ps against the 260 ps of the plan. Both SS figures are open.

The clock arrival table at every partition clock port, flop group and SRAM clock pin, by instance, at
both corners, is ``clock_arrival.csv`` beside this record, written by ``scripts/clock_table.py``
from the check's per-corner output (``make checks.flat_timing``). ``clock_arrival.rst`` is the same
table by level and kind of sink.

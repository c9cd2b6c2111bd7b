Sign-off runs
=============

Each whole run of the sign-off command is listed with the commit whose RTL, bench, constraints and
flow it read. ``signoff.csv`` beside this record holds the main figures of the last recorded run of
each level, written by the command's ``--record`` option.

dir_bank, whole run
-------------------

Run on the partition's final database of run dir_bank-r6 (RTL and bench as at commit 203c886),
``signoff run signoff/dir_bank.toml -j 8 --record``. The verdict is SIGNOFF PASS.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 15 s
    PASS  grid         7 of 7 items passed, 24 s
    PASS  macros       7 of 7 items passed, 30 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    6 of 6 items passed, 39 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  lvs          7 of 7 items passed, 111 s
    PASS  parasitics   3 of 3 items passed, 120 s
    PASS  electrical   13 of 13 items passed, 121 s
    PASS  slack        36 of 36 items passed, 121 s
    PASS  corners      11 of 11 items passed, 121 s
    PASS  routing      6 of 6 items passed, 155 s
    PASS  equiv        6 of 6 items passed, 249 s
    PASS  crossings    2 of 2 items passed, 331 s
    PASS  rtl          6 of 6 items passed, 344 s
    PASS  exceptions   3 of 3 items passed, 520 s
    PASS  constrained  19 of 19 items passed, 520 s
    PASS  clocks       10 of 10 items passed, 520 s
    PASS  sdc          20 of 20 items passed, 520 s
    PASS  coverage     3 of 3 items passed, 532 s
    PASS  bench        14 of 14 items passed, 534 s
    PASS  drc          3 of 3 items passed, 585 s
    PASS  power        3 of 3 items passed, 663 s
    PASS  gatesim      22 of 22 items passed, 672 s
    PASS  ir           2 of 2 items passed, 701 s
    PASS  mutants      2 of 2 items passed, 756 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dir_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=========================  ==============
Figure                     Value
=========================  ==============
Setup slack, SS            34.8 ps
Hold slack, FF             8.4 ps
Clock latency, SS          223 ps
Clock skew                 14.8 ps
Static IR drop             0.32%
Power, workload            29.4 mW
Mutants caught             90% (control 85%)
Placed cells (final)       23,520
DRC and router markers     0
=========================  ==============

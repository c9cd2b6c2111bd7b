Sign-off runs
=============

Each whole run of the sign-off command is listed with the commit whose RTL, bench, constraints and
flow it read, the latest first. ``signoff.csv`` beside this record holds the main figures of the last recorded run of
each level, written by the command's ``--record`` option.

Release 1.5
-----------

``make signoff`` from a clean checkout of commit a392cde (``build/`` empty) rebuilt the partition,
the release 1.3 top and ECO 1, made ECO 2 on ECO 1's top, and ran ``signoff run signoff/NAME.toml
-j 8 --record`` on the partition and on the ECO 2 top (``signoff/boyle_dir_eco2.toml``), partition
first, with sign-off command 1.6d. The layouts are those of runs dir_bank-r7 and boyle_dir-eco2.
Both levels give SIGNOFF PASS. The top's DRC deck took 67 minutes of the run. The clone stood
outside the workspace that holds the lock, so ``lock`` was not applicable. Runs of ``--only lock``
on every configuration from a clone of the same commit inside it passed, as did ``signoff lock``.

dir_bank::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 30 s
    PASS  grid         7 of 7 items passed, 32 s
    PASS  macros       7 of 7 items passed, 54 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  structure    6 of 6 items passed, 66 s
    PASS  design       14 of 14 items passed, 79 s
    PASS  lvs          7 of 7 items passed, 175 s
    PASS  parasitics   3 of 3 items passed, 188 s
    PASS  electrical   13 of 13 items passed, 189 s
    PASS  slack        36 of 36 items passed, 189 s
    PASS  corners      11 of 11 items passed, 189 s
    PASS  crossings    2 of 2 items passed, 392 s
    PASS  equiv        6 of 6 items passed, 396 s
    PASS  routing      6 of 6 items passed, 504 s
    PASS  rtl          6 of 6 items passed, 509 s
    PASS  coverage     3 of 3 items passed, 831 s
    PASS  bench        12 of 12 items passed, 874 s
    PASS  exceptions   3 of 3 items passed, 898 s
    PASS  clocks       10 of 10 items passed, 898 s
    PASS  constrained  19 of 19 items passed, 898 s
    PASS  sdc          20 of 20 items passed, 898 s
    PASS  drc          3 of 3 items passed, 914 s
    PASS  gatesim      18 of 18 items passed, 929 s
    PASS  power        3 of 3 items passed, 963 s
    PASS  ir           2 of 2 items passed, 1005 s
    PASS  mutants      2 of 2 items passed, 1066 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dir_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

boyle_dir_eco2::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 74 s
    PASS  size         2 of 2 items passed, 93 s
    PASS  structure    7 of 7 items passed, 105 s
    PASS  design       14 of 14 items passed, 147 s
    PASS  equiv        6 of 6 items passed, 203 s
    PASS  parasitics   3 of 3 items passed, 213 s
    PASS  electrical   13 of 13 items passed, 213 s
    PASS  slack        42 of 42 items passed, 216 s
    PASS  corners      11 of 11 items passed, 219 s
    PASS  frozen       10 of 10 items passed, 235 s
    PASS  crossings    9 of 9 items passed, 240 s
    PASS  grid         7 of 7 items passed, 274 s
    PASS  rtl          6 of 6 items passed, 292 s
    PASS  macros       7 of 7 items passed, 466 s
    PASS  bench        16 of 16 items passed, 500 s
    PASS  clocks       16 of 16 items passed, 688 s
    PASS  constrained  19 of 19 items passed, 688 s
    PASS  exceptions   3 of 3 items passed, 689 s
    PASS  sdc          21 of 21 items passed, 693 s
    PASS  routing      6 of 6 items passed, 752 s
    PASS  coverage     3 of 3 items passed, 766 s
    PASS  gatesim      24 of 24 items passed, 806 s
    PASS  power        4 of 4 items passed, 846 s
    PASS  lvs          7 of 7 items passed, 1061 s
    PASS  ir           2 of 2 items passed, 1162 s
    PASS  mutants      2 of 2 items passed, 2294 s
    PASS  drc          3 of 3 items passed, 4014 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS boyle_dir_eco2: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The frozen check allowed the 250 removed cells and the 4 new clock sinks that the except list names.
Figures of the two runs, from the command's report (the rest are in ``signoff.csv``, which the run
rewrote), with the top of ECO 1 (release 1.4) beside them:

==========================  ==============  ==============  ==============
Figure                      dir_bank        boyle_dir_eco2  boyle_dir_eco
==========================  ==============  ==============  ==============
Setup slack, SS             +32.9 ps        +45.7 ps        +45.7 ps
Hold slack, FF              +11.7 ps        +12.9 ps        +12.9 ps
Hold slack, TT              +19.4 ps        +21.2 ps        +21.2 ps
Hold slack, SS              +28.4 ps        +35.0 ps        +35.0 ps
Port-register skew, SS      11.2 ps         36.8 ps         36.8 ps
Static drop, VDD / VSS      0.29% / 0.28%   1.62% / 1.92%   1.62% / 1.93%
Power                       29.4 mW         248.5 mW        248.5 mW
Top cells' power            -               13.49 mW        13.51 mW
Die area                    13,412 um2      198,504 um2     198,504 um2
Cell area                   3,826 um2       3,895 um2       3,891 um2
Placed cells                24,368          26,577          26,520
Mutants, all                27 of 30        29 of 30        29 of 30
Mutants, control            18 of 20        19 of 20        19 of 20
Coverage, lines / branches  97.8 / 97.4%    98.6 / 98.1%    98.6 / 98.1%
DRC beyond stock classes    0               0               0
Frozen: added / removed     -               307 / 250       736 / 329
Frozen: resized / moved     -               0 / 0           0 / 0
Nets rerouted               -               815             2,182
==========================  ==============  ==============  ==============

Setup at SS reads 45.670 ps against 45.667 ps on ECO 1, and hold at FF 12.865 ps on both, on the
same released paths. The drop on VSS is 1.924% at the bank clock stage ``clock_gates_3_1``, against
1.927% on ECO 1. The partition's mutant run replaced the own-entry mutant as proved equivalent this
time, and the project's own proof of it passed in the checks of the same run (``make formal``).

Release 1.4
-----------

``make signoff`` from a clean checkout of commit 4f39e9c (``build/`` empty) rebuilt the partition and
the release 1.3 top, made ECO 1 on that top, and ran ``signoff run signoff/NAME.toml -j 8 --record``
on the partition and on the ECO top (``signoff/boyle_dir_eco.toml``), partition first, with sign-off
command 1.6d. The layouts are those of runs dir_bank-r7 and boyle_dir-eco1. Both levels give SIGNOFF
PASS. The top's DRC deck took 69 minutes of the run. The clone stood outside the workspace that holds
the lock, so ``lock`` was not applicable; runs of ``--only lock`` on every configuration from a clone
of the same commit inside it passed.

dir_bank::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 21 s
    PASS  grid         7 of 7 items passed, 26 s
    PASS  macros       7 of 7 items passed, 38 s
    PASS  size         2 of 2 items passed, 41 s
    PASS  structure    6 of 6 items passed, 44 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  parasitics   3 of 3 items passed, 165 s
    PASS  electrical   13 of 13 items passed, 166 s
    PASS  slack        36 of 36 items passed, 167 s
    PASS  corners      11 of 11 items passed, 167 s
    PASS  lvs          7 of 7 items passed, 190 s
    PASS  crossings    2 of 2 items passed, 254 s
    PASS  rtl          6 of 6 items passed, 353 s
    PASS  exceptions   3 of 3 items passed, 538 s
    PASS  constrained  19 of 19 items passed, 538 s
    PASS  clocks       10 of 10 items passed, 538 s
    PASS  sdc          20 of 20 items passed, 539 s
    PASS  equiv        6 of 6 items passed, 541 s
    PASS  routing      6 of 6 items passed, 656 s
    PASS  coverage     3 of 3 items passed, 764 s
    PASS  bench        13 of 13 items passed, 824 s
    PASS  gatesim      20 of 20 items passed, 1003 s
    PASS  drc          3 of 3 items passed, 1013 s
    PASS  power        3 of 3 items passed, 1122 s
    PASS  mutants      2 of 2 items passed, 1168 s
    PASS  ir           2 of 2 items passed, 1184 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dir_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

boyle_dir_eco::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 73 s
    PASS  size         2 of 2 items passed, 86 s
    PASS  structure    7 of 7 items passed, 94 s
    PASS  design       14 of 14 items passed, 139 s
    PASS  electrical   13 of 13 items passed, 208 s
    PASS  parasitics   3 of 3 items passed, 209 s
    PASS  slack        42 of 42 items passed, 219 s
    PASS  corners      11 of 11 items passed, 221 s
    PASS  frozen       10 of 10 items passed, 257 s
    PASS  grid         7 of 7 items passed, 270 s
    PASS  crossings    9 of 9 items passed, 272 s
    PASS  equiv        6 of 6 items passed, 287 s
    PASS  rtl          6 of 6 items passed, 368 s
    PASS  macros       7 of 7 items passed, 369 s
    PASS  bench        16 of 16 items passed, 413 s
    PASS  constrained  19 of 19 items passed, 714 s
    PASS  clocks       16 of 16 items passed, 714 s
    PASS  exceptions   3 of 3 items passed, 715 s
    PASS  sdc          21 of 21 items passed, 718 s
    PASS  coverage     3 of 3 items passed, 739 s
    PASS  gatesim      24 of 24 items passed, 764 s
    PASS  power        4 of 4 items passed, 814 s
    PASS  routing      6 of 6 items passed, 905 s
    PASS  lvs          7 of 7 items passed, 1042 s
    PASS  ir           2 of 2 items passed, 1194 s
    PASS  mutants      2 of 2 items passed, 2128 s
    PASS  drc          3 of 3 items passed, 4162 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS boyle_dir_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The frozen check allowed the 329 removed cells and the 34 new clock sinks that the except list names.
Figures of the two runs, from the command's report (the rest are in ``signoff.csv``, which the run
rewrote), with the top of release 1.3 beside them:

==========================  ==============  ==============  ==============
Figure                      dir_bank        boyle_dir_eco   boyle_dir 1.3
==========================  ==============  ==============  ==============
Setup slack, SS             +32.9 ps        +45.7 ps        +47.6 ps
Hold slack, FF              +11.7 ps        +12.9 ps        +10.9 ps
Hold slack, TT              +19.4 ps        +21.2 ps        +21.1 ps
Hold slack, SS              +28.4 ps        +35.0 ps        +35.0 ps
Port-register skew, SS      11.2 ps         36.8 ps         36.6 ps
Static drop, VDD / VSS      0.29% / 0.28%   1.62% / 1.93%   1.62% / 1.91%
Power                       29.4 mW         248.5 mW        248.4 mW
Top cells' power            -               13.51 mW        13.45 mW
Die area                    13,412 um2      198,504 um2     198,504 um2
Cell area                   3,826 um2       3,891 um2       3,850 um2
Placed cells                24,368          26,520          26,113
Mutants, all                26 of 30        29 of 30        27 of 30
Mutants, control            18 of 20        19 of 20        19 of 20
Coverage, lines / branches  97.8 / 97.4%    98.6 / 98.1%    -
DRC beyond stock classes    0               0               0
Frozen: added / removed     -               736 / 329       -
Frozen: resized / moved     -               0 / 0           -
Nets rerouted               -               2,182           -
==========================  ==============  ==============  ==============

The top's own cells draw 9.57 mW internal, 3.85 mW switching and 0.09 mW leakage power at TT on the
bench's workload, against 9.54, 3.82 and 0.09 mW on release 1.3. The worst setup path is a result
link of bank 3, as on release 1.3, 1.9 ps worse beside a new wire (run boyle_dir-eco1). The worst
hold at FF is a released register path (``u_command.out_data[2]``), and the scan input that was
worst on release 1.3 (``u_slice_time.reported_mts[6]``) took a delay cell. The drop on VSS is
1.93% at the same bank clock stage (``clock_gates_3_1``, 12.3, 103.7 um), within the top's 2%
share, and VDD 1.62% at ``u_bank3``.

Release 1.3
-----------

``make signoff`` from a clean checkout of commit 6ef27ba (``build/`` empty) rebuilt both levels and ran
``signoff run signoff/NAME.toml -j 8 --record`` on each, partition first, with sign-off command 1.6d.
The layouts are those of runs dir_bank-r7 and boyle_dir-r19: the partition's final DEF is byte for
byte that of release 1.2, and the top's that of trial j of run boyle_dir-r19, built in a scratch
checkout. Both levels give SIGNOFF PASS. The run took 97 minutes, of which the top's DRC deck took
62. The clone stood outside the workspace that holds the lock, so ``lock`` was not applicable; a run of
``--only lock`` on each level from a clone of the same commit inside it passed (3 of 3 items each).

dir_bank::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 22 s
    PASS  grid         7 of 7 items passed, 31 s
    PASS  macros       7 of 7 items passed, 39 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    6 of 6 items passed, 50 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  parasitics   3 of 3 items passed, 175 s
    PASS  electrical   13 of 13 items passed, 175 s
    PASS  slack        36 of 36 items passed, 177 s
    PASS  corners      11 of 11 items passed, 179 s
    PASS  lvs          7 of 7 items passed, 198 s
    PASS  equiv        6 of 6 items passed, 220 s
    PASS  exceptions   3 of 3 items passed, 563 s
    PASS  clocks       10 of 10 items passed, 564 s
    PASS  constrained  19 of 19 items passed, 564 s
    PASS  sdc          20 of 20 items passed, 564 s
    PASS  bench        14 of 14 items passed, 623 s
    PASS  crossings    2 of 2 items passed, 645 s
    PASS  routing      6 of 6 items passed, 667 s
    PASS  coverage     3 of 3 items passed, 711 s
    PASS  rtl          6 of 6 items passed, 724 s
    PASS  drc          3 of 3 items passed, 838 s
    PASS  gatesim      22 of 22 items passed, 852 s
    PASS  mutants      2 of 2 items passed, 1013 s
    PASS  power        3 of 3 items passed, 1440 s
    PASS  ir           2 of 2 items passed, 1491 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dir_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

boyle_dir::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 53 s
    PASS  size         2 of 2 items passed, 57 s
    PASS  structure    7 of 7 items passed, 62 s
    PASS  design       14 of 14 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 192 s
    PASS  parasitics   3 of 3 items passed, 201 s
    PASS  electrical   13 of 13 items passed, 202 s
    PASS  slack        42 of 42 items passed, 205 s
    PASS  corners      11 of 11 items passed, 208 s
    PASS  crossings    9 of 9 items passed, 245 s
    PASS  grid         7 of 7 items passed, 269 s
    PASS  rtl          6 of 6 items passed, 494 s
    PASS  macros       7 of 7 items passed, 562 s
    PASS  clocks       16 of 16 items passed, 626 s
    PASS  exceptions   3 of 3 items passed, 627 s
    PASS  constrained  19 of 19 items passed, 627 s
    PASS  sdc          21 of 21 items passed, 632 s
    PASS  bench        15 of 15 items passed, 681 s
    PASS  coverage     3 of 3 items passed, 700 s
    PASS  routing      6 of 6 items passed, 768 s
    PASS  gatesim      22 of 22 items passed, 819 s
    PASS  power        4 of 4 items passed, 820 s
    PASS  lvs          7 of 7 items passed, 872 s
    PASS  ir           2 of 2 items passed, 1218 s
    PASS  mutants      2 of 2 items passed, 2389 s
    PASS  drc          3 of 3 items passed, 3720 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS boyle_dir: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Figures of the two runs, from the command's report (the rest are in ``signoff.csv``, which the run
rewrote), with the top of release 1.2 beside them:

==========================  ==============  ==============  ==============
Figure                      dir_bank        boyle_dir       boyle_dir 1.2
==========================  ==============  ==============  ==============
Setup slack, SS             +32.9 ps        +47.6 ps        +43.8 ps
Hold slack, FF              +11.7 ps        +10.9 ps        +10.5 ps
Hold slack, TT              +19.4 ps        +21.1 ps        +21.2 ps
Hold slack, SS              +28.4 ps        +35.0 ps        +33.3 ps
Port-register skew, SS      11.2 ps         36.6 ps         29.5 ps
Static drop, VDD / VSS      0.29% / 0.28%   1.62% / 1.91%   1.86% / 1.71%
Power                       29.4 mW         248.4 mW        248.7 mW
Top cells' power            -               13.45 mW        13.68 mW
Die area                    13,412 um2      198,504 um2     198,504 um2
Cell area                   3,826 um2       3,850 um2       4,557 um2
Placed cells                24,368          26,113          34,718
Mutants, all                26 of 30        27 of 30        27 of 30
Mutants, control            18 of 20        19 of 20        19 of 20
DRC beyond stock classes    0               0               0
==========================  ==============  ==============  ==============

The top's own cells draw 9.54 mW internal, 3.82 mW switching and 0.09 mW leakage power at TT on the
bench's workload, against 9.82, 3.71 and 0.14 mW on release 1.2; the partitions count 29.37 mW each in
both. Clock power is 8.80 mW in both. The top's worst setup path is a result link of bank 3, the
longest, and its worst hold path at FF a scan input (``u_slice_time.reported_mts[6]``) that the
flow reads at +20.9 ps. The drop on VSS rose from 1.71% to 1.91%, at the first trunk stage of a bank
clock beside the clock root (``clock_gates_3_1``, 12.3, 103.7 um), within the top's 2% share, while
VDD fell from 1.86% to 1.62%. The port-register skew rose from 29.5 to 36.6 ps of its 62.5 ps limit.

Release 1.2
-----------

``make signoff`` from a clean checkout of commit 86f4d2b (``build/`` empty) rebuilt both levels and ran
``signoff run signoff/NAME.toml -j 8 --record`` on each, partition first, with sign-off command 1.6d.
The layouts are those of runs dir_bank-r7 and boyle_dir-r17: both final DEFs are byte for byte those
of the same runs built in the working tree, and the partition's sign-off figures equal those of
release 1.1. Both levels give SIGNOFF PASS. The run took 87 minutes,
of which the top's DRC deck took 61 on 404 of the die's 2,016 windows.

dir_bank::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 19 s
    PASS  grid         7 of 7 items passed, 24 s
    PASS  macros       7 of 7 items passed, 35 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    6 of 6 items passed, 46 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  parasitics   3 of 3 items passed, 153 s
    PASS  electrical   13 of 13 items passed, 154 s
    PASS  slack        36 of 36 items passed, 155 s
    PASS  corners      11 of 11 items passed, 156 s
    PASS  lvs          7 of 7 items passed, 178 s
    PASS  crossings    2 of 2 items passed, 373 s
    PASS  exceptions   3 of 3 items passed, 395 s
    PASS  constrained  19 of 19 items passed, 396 s
    PASS  clocks       10 of 10 items passed, 396 s
    PASS  sdc          20 of 20 items passed, 396 s
    PASS  rtl          6 of 6 items passed, 474 s
    PASS  routing      6 of 6 items passed, 552 s
    PASS  coverage     3 of 3 items passed, 674 s
    PASS  bench        14 of 14 items passed, 838 s
    PASS  drc          3 of 3 items passed, 858 s
    PASS  gatesim      22 of 22 items passed, 880 s
    PASS  mutants      2 of 2 items passed, 1037 s
    PASS  power        3 of 3 items passed, 1038 s
    PASS  ir           2 of 2 items passed, 1088 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

boyle_dir::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 44 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  crossings    9 of 9 items passed, 150 s
    PASS  parasitics   3 of 3 items passed, 161 s
    PASS  electrical   13 of 13 items passed, 161 s
    PASS  slack        42 of 42 items passed, 166 s
    PASS  corners      11 of 11 items passed, 172 s
    PASS  equiv        6 of 6 items passed, 289 s
    PASS  rtl          6 of 6 items passed, 345 s
    PASS  grid         7 of 7 items passed, 359 s
    PASS  coverage     3 of 3 items passed, 467 s
    PASS  bench        15 of 15 items passed, 482 s
    PASS  macros       7 of 7 items passed, 576 s
    PASS  power        4 of 4 items passed, 585 s
    PASS  clocks       16 of 16 items passed, 609 s
    PASS  constrained  19 of 19 items passed, 610 s
    PASS  exceptions   3 of 3 items passed, 610 s
    PASS  sdc          21 of 21 items passed, 613 s
    PASS  routing      6 of 6 items passed, 636 s
    PASS  lvs          7 of 7 items passed, 734 s
    PASS  gatesim      22 of 22 items passed, 744 s
    PASS  ir           2 of 2 items passed, 1038 s
    PASS  mutants      2 of 2 items passed, 2123 s
    PASS  drc          3 of 3 items passed, 3648 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS boyle_dir: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures of the two runs, from the command's report (the rest are in ``signoff.csv``, which the run
rewrote):

==========================  ==============  ==============
Figure                      dir_bank        boyle_dir
==========================  ==============  ==============
Setup slack, SS             +32.9 ps        +43.8 ps
Hold slack, FF              +11.7 ps        +10.5 ps
Hold slack, TT              +19.4 ps        +21.2 ps
Hold slack, SS              +28.4 ps        +33.3 ps
Port-register skew, SS      11.2 ps         29.5 ps
Static drop, VDD / VSS      0.29% / 0.28%   1.86% / 1.71%
Power                       29.4 mW         248.7 mW
Die area                    13,412 um2      198,504 um2
Placed cells                24,368          34,718
Coverage, lines             97.8%           98.6%
Coverage, branches          97.4%           98.1%
Mutants, all                26 of 30        27 of 30
Mutants, control            18 of 20        19 of 20
DRC beyond stock classes    0               0
==========================  ==============  ==============

The top's worst hold path at FF is again a return buffer's backing entry to its head, now on return
buffer 1, at +10.5 ps against +2.5 ps on release 1.1. The flow's hold margin at the top is 13 ps, the
5 ps to keep at sign-off plus the 7.6 ps that the sign-off extraction took from the worst path of
release 1.1 (run boyle_dir-r17), and the flow's final stage reads +13.1 ps on the same layout::

    g_link[1].u_return.older[78]$_DFF_P_/CLK        0.2624   launch, backing gate branch
    g_link[1].u_return.head_data[78]$_DFF_P_/D      0.3223   data arrival time
    g_link[1].u_return.head_data[78]$_DFF_P_/CLK    0.3039   capture, head gate branch
                                                    0.3118   data required time
                                                    0.0105   slack (MET)

The top's drop on VDD rose from 1.66% to 1.86% of the supply, at a clock gate in the spine
(``clock_gate37``, 16.1, 300.5 um), within the top's 2% share. The mutant draws are those of release
1.1, with the same survivors (Verification, section "Mutants").

Release 1.1
-----------

``make signoff`` from a clean checkout of commit c727f35 (``build/`` empty) rebuilt both levels and ran
``signoff run signoff/NAME.toml -j 8 --record`` on each, partition first, with sign-off command 1.6d.
The layouts are those of runs dir_bank-r7 and boyle_dir-r16: the top's flow reports, channel counts
and flat clock arrival table equal those recorded for r16, and the clock arrival table written by the
release run's checks is byte for byte the committed one. Both levels give SIGNOFF PASS. The run took
118 minutes; CI ran beside it for its first 36, and the top's DRC deck took 75 minutes on 404 of the
die's 2,016 windows.

dir_bank::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 39 s
    PASS  grid         7 of 7 items passed, 47 s
    PASS  macros       7 of 7 items passed, 67 s
    PASS  size         2 of 2 items passed, 76 s
    PASS  structure    6 of 6 items passed, 85 s
    PASS  design       14 of 14 items passed, 89 s
    PASS  lvs          7 of 7 items passed, 261 s
    PASS  electrical   13 of 13 items passed, 282 s
    PASS  parasitics   3 of 3 items passed, 285 s
    PASS  slack        36 of 36 items passed, 287 s
    PASS  corners      11 of 11 items passed, 287 s
    PASS  routing      6 of 6 items passed, 384 s
    PASS  crossings    2 of 2 items passed, 454 s
    PASS  equiv        6 of 6 items passed, 612 s
    PASS  exceptions   3 of 3 items passed, 843 s
    PASS  clocks       10 of 10 items passed, 843 s
    PASS  constrained  19 of 19 items passed, 843 s
    PASS  sdc          20 of 20 items passed, 844 s
    PASS  bench        14 of 14 items passed, 1398 s
    PASS  rtl          6 of 6 items passed, 1432 s
    PASS  coverage     3 of 3 items passed, 1488 s
    PASS  drc          3 of 3 items passed, 1522 s
    PASS  gatesim      22 of 22 items passed, 1667 s
    PASS  power        3 of 3 items passed, 1750 s
    PASS  mutants      2 of 2 items passed, 1826 s
    PASS  ir           2 of 2 items passed, 1836 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

boyle_dir::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 63 s
    PASS  size         2 of 2 items passed, 69 s
    PASS  structure    7 of 7 items passed, 77 s
    PASS  design       14 of 14 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 158 s
    PASS  grid         7 of 7 items passed, 464 s
    PASS  parasitics   3 of 3 items passed, 512 s
    PASS  electrical   13 of 13 items passed, 513 s
    PASS  slack        42 of 42 items passed, 514 s
    PASS  corners      11 of 11 items passed, 517 s
    PASS  rtl          6 of 6 items passed, 571 s
    PASS  crossings    9 of 9 items passed, 594 s
    PASS  macros       7 of 7 items passed, 611 s
    PASS  bench        15 of 15 items passed, 911 s
    PASS  power        4 of 4 items passed, 982 s
    PASS  coverage     3 of 3 items passed, 1043 s
    PASS  lvs          7 of 7 items passed, 1055 s
    PASS  routing      6 of 6 items passed, 1074 s
    PASS  clocks       16 of 16 items passed, 1166 s
    PASS  exceptions   3 of 3 items passed, 1167 s
    PASS  constrained  19 of 19 items passed, 1167 s
    PASS  sdc          21 of 21 items passed, 1168 s
    PASS  gatesim      22 of 22 items passed, 1365 s
    PASS  ir           2 of 2 items passed, 1592 s
    PASS  mutants      2 of 2 items passed, 3078 s
    PASS  drc          3 of 3 items passed, 4490 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS boyle_dir: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures of the two runs, from the command's report (the rest are in ``signoff.csv``, which the run
rewrote):

==========================  ==============  ==============
Figure                      dir_bank        boyle_dir
==========================  ==============  ==============
Setup slack, SS             +32.9 ps        +47.2 ps
Hold slack, FF              +11.7 ps        +2.5 ps
Hold slack, TT              +19.4 ps        +13.8 ps
Hold slack, SS              +28.4 ps        +26.3 ps
Port-register skew, SS      11.2 ps         26.8 ps
Static drop, VDD / VSS      0.29% / 0.28%   1.66% / 1.71%
Power                       29.4 mW         248.6 mW
Die area                    13,412 um2      198,504 um2
Placed cells                24,368          33,484
Coverage, lines             97.8%           98.6%
Coverage, branches          97.4%           98.1%
Mutants, all                26 of 30        27 of 30
Mutants, control            18 of 20        19 of 20
DRC beyond stock classes    0               0
==========================  ==============  ==============

The top's worst hold path at FF runs inside the top, from ``g_link[2].u_return.older[47]`` to
``g_link[2].u_return.head_data[47]``. The two registers hang from the return buffer's backing and
head gates, which hang from different band taps, and the capture clock arrives 48.2 ps after the
launch clock (248.3 and 296.5 ps), against a data path of 60.7 ps::

    g_link[2].u_return.older[47]$_DFF_P_/CLK        0.2483   launch, backing gate branch
    g_link[2].u_return.head_data[47]$_DFF_P_/D      0.3090   data arrival time
    g_link[2].u_return.head_data[47]$_DFF_P_/CLK    0.2965   capture, head gate branch
                                                    0.3065   data required time
                                                    0.0025   slack (MET)

The flow's final stage read +6.3 ps of hold at FF on the same layout, and flat timing +6.2 ps as the
worst of both levels. The difference comes from the parasitics. The sign-off command extracts the
routed top with OpenROAD's extractor, the flow with the layout tool's own, from the same rules file.
Over the 34,649 nets that both files name, the sign-off's SPEF holds 109.35 pF against the flow's
114.59 pF (4.6% less), so data paths come out faster, while some clock nets hold more, among them
the head gate's branch net of return buffer 2 (``clknet_1_0__f__05376_``, 25.9 fF against 23.3 fF).
Timed by hand in one session of the layout tool on the final database at FF, with the project's
constraints and the partition's FF view, this path read +9.0 ps with the flow's SPEF and +1.4 ps with
the sign-off's (that session is not the sign-off's own, which reads +2.5 ps), so the gap is about
7.6 ps on this path, more than the top's hold margin of 5 ps in the flow. A repair round on the sign-off's
parasitics, or a margin set from this gap, was not tried for this release. The partition's draw of all modules
held a mutant that no earlier recorded run lists (Verification, section "Mutants").

Release 1.0
-----------

``make signoff`` from a clean checkout of commit 9d38e95 (``build/`` empty) rebuilt both levels and ran
``signoff run signoff/NAME.toml -j 8 --record`` on each, partition first. The layouts are byte for
byte those of runs dir_bank-r7 and boyle_dir-r11 (DEF, netlists and parasitics). Both levels give
SIGNOFF PASS. The run took 62 minutes, 43 of them in the top's DRC deck, which the command ran on 404
of the die's 2,016 windows.

dir_bank::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 16 s
    PASS  grid         7 of 7 items passed, 20 s
    PASS  macros       7 of 7 items passed, 31 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    6 of 6 items passed, 38 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  lvs          7 of 7 items passed, 110 s
    PASS  electrical   13 of 13 items passed, 118 s
    PASS  parasitics   3 of 3 items passed, 119 s
    PASS  slack        36 of 36 items passed, 122 s
    PASS  corners      11 of 11 items passed, 124 s
    PASS  crossings    2 of 2 items passed, 152 s
    PASS  equiv        6 of 6 items passed, 204 s
    PASS  exceptions   3 of 3 items passed, 362 s
    PASS  clocks       10 of 10 items passed, 362 s
    PASS  constrained  19 of 19 items passed, 362 s
    PASS  sdc          20 of 20 items passed, 363 s
    PASS  routing      6 of 6 items passed, 393 s
    PASS  rtl          6 of 6 items passed, 394 s
    PASS  coverage     3 of 3 items passed, 528 s
    PASS  bench        14 of 14 items passed, 554 s
    PASS  drc          3 of 3 items passed, 562 s
    PASS  gatesim      22 of 22 items passed, 658 s
    PASS  power        3 of 3 items passed, 754 s
    PASS  ir           2 of 2 items passed, 792 s
    PASS  mutants      2 of 2 items passed, 806 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

boyle_dir::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  design       14 of 14 items passed, 59 s
    PASS  parasitics   3 of 3 items passed, 146 s
    PASS  electrical   13 of 13 items passed, 147 s
    PASS  slack        42 of 42 items passed, 149 s
    PASS  grid         7 of 7 items passed, 177 s
    PASS  corners      11 of 11 items passed, 186 s
    PASS  equiv        6 of 6 items passed, 236 s
    PASS  crossings    9 of 9 items passed, 286 s
    PASS  macros       7 of 7 items passed, 322 s
    PASS  rtl          6 of 6 items passed, 336 s
    PASS  coverage     3 of 3 items passed, 471 s
    PASS  bench        15 of 15 items passed, 472 s
    PASS  routing      6 of 6 items passed, 472 s
    PASS  gatesim      22 of 22 items passed, 500 s
    PASS  clocks       16 of 16 items passed, 506 s
    PASS  constrained  19 of 19 items passed, 506 s
    PASS  exceptions   3 of 3 items passed, 506 s
    PASS  sdc          21 of 21 items passed, 509 s
    PASS  power        4 of 4 items passed, 552 s
    PASS  lvs          7 of 7 items passed, 617 s
    PASS  ir           2 of 2 items passed, 756 s
    PASS  mutants      2 of 2 items passed, 1762 s
    PASS  drc          3 of 3 items passed, 2610 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS boyle_dir: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures of the two runs, from the command's report (the rest are in ``signoff.csv``):

==========================  ==============  ==============
Figure                      dir_bank        boyle_dir
==========================  ==============  ==============
Setup slack, SS             +32.9 ps        +63.6 ps
Hold slack, FF              +11.7 ps        +6.9 ps
Hold slack, TT              (in slack)      +14.4 ps
Static drop, VDD / VSS      0.29% / 0.28%   1.63% / 1.71%
Power                       29.4 mW         248.2 mW
Die area                    13,412 um2      198,504 um2
Coverage, lines             97.8%           98.6%
Coverage, branches          97.4%           98.1%
Mutants, all                27 of 30        27 of 30
Mutants, control            17 of 20        19 of 20
DRC beyond stock classes    0               0
==========================  ==============  ==============

The top is timed by the partition's Liberty views as given, so its slack leaves out the paths inside
the partitions. Flat timing over both levels, which the project checks, covers them (Flat timing over
both levels). The top's power counts each partition with the 29.37 mW of its own run.

After the release run, the testbench gained a check of each recall's opcode against its cause (commit
14d4d98). The function checks were run again on the same layouts with that bench,
``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants,gatesim``, at both levels:
every item passed at both levels. The partition's control mutants rose from 17 to 18 of 20 caught
(the flush-flag mutant of recall entry 0 is now caught by ``review_cases``), and its other figures and
the top's (27 of 30 and 19 of 20, coverage 98.6% and 98.1%, 22 gate-level items) stayed as above::

    PASS  mutants      2 of 2 items passed, 423 s      (dir_bank: all 27 of 30, control 18 of 20)
    PASS  mutants      2 of 2 items passed, 637 s      (boyle_dir: all 27 of 30, control 19 of 20)
    SIGNOFF PARTIAL dir_bank (not signed off): 6 passed; not run: size, equiv, ...
    SIGNOFF PARTIAL boyle_dir (not signed off): 6 passed; not run: size, equiv, ...

Earlier runs
------------

dir_bank-r6, whole run
~~~~~~~~~~~~~~~~~~~~~~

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

boyle_dir-r7, whole run
~~~~~~~~~~~~~~~~~~~~~~~

Run on the top's final database of run boyle_dir-r7 (RTL 43ff2be), with the partition's run above
as its hardened block, ``signoff run signoff/boyle_dir.toml -j 6``. The verdict is SIGNOFF FAIL.
The DRC deck alone took 59 minutes.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 31 s
    PASS  size         2 of 2 items passed, 34 s
    FAIL  structure    5 of 6 items passed, 39 s
    PASS  design       14 of 14 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 85 s
    PASS  parasitics   3 of 3 items passed, 242 s
    FAIL  electrical   6 of 13 items passed, 242 s
    PASS  slack        42 of 42 items passed, 245 s
    FAIL  crossings    1 of 2 items passed, 249 s
    PASS  corners      11 of 11 items passed, 250 s
    PASS  grid         7 of 7 items passed, 275 s
    PASS  rtl          6 of 6 items passed, 280 s
    PASS  bench        15 of 15 items passed, 392 s
    PASS  power        4 of 4 items passed, 393 s
    PASS  macros       7 of 7 items passed, 510 s
    FAIL  clocks       14 of 16 items passed, 550 s
    PASS  constrained  19 of 19 items passed, 550 s
    PASS  exceptions   3 of 3 items passed, 550 s
    PASS  sdc          21 of 21 items passed, 550 s
    PASS  coverage     3 of 3 items passed, 561 s
    PASS  lvs          7 of 7 items passed, 572 s
    PASS  routing      6 of 6 items passed, 691 s
    FAIL  ir           1 of 2 items passed, 694 s
    PASS  gatesim      22 of 22 items passed, 770 s
    PASS  mutants      2 of 2 items passed, 2077 s
    FAIL  drc          3 of 4 items passed, 3557 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL boyle_dir (not signed off): 23 passed; failed: structure, crossings, ir, drc, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The failures and what followed:

* structure: nine unread inputs, the slice field of each request's line address and
  ``ahb_htrans[0]``, which the function leaves unread. They are listed under ``[[allow]]`` with
  their reasons.
* crossings: the register port's handshake, its held data and the resets had no entries. They are
  listed by scheme in the configuration.
* electrical: 35 scan-enable pins over the slew limit, fixed in run boyle_dir-r8 by keeping the
  scan-enable tree through the flow.
* clocks: two port registers 74 ps early against the 62.5 ps window, fixed in run boyle_dir-r8 by a
  25 ps output tap advance in place of 50 ps.
* ir: 2.94% on VDD at the west edge of the spine, fixed in run boyle_dir-r8 by a VDD strap in the
  spine.
* drc: 21,077 markers of the V6 spacing rule in the grid's M6 to M7 via arrays. Not fixed, listed.
* record: no recorded run of the top yet.

boyle_dir-r8, every check but the DRC deck
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run on the top's final database of run boyle_dir-r8 (built in ``build/boyle_dir_fix``, the same
RTL), ``signoff run signoff/boyle_dir.toml -D top_build=build/boyle_dir_fix --only
function,logic,timing,layout,lvs,project -j 8``. The DRC deck was left out because it takes about an
hour at the top, and the grid that it failed on is unchanged.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 33 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  parasitics   3 of 3 items passed, 127 s
    FAIL  electrical   6 of 13 items passed, 127 s
    FAIL  slack        40 of 42 items passed, 129 s
    PASS  corners      11 of 11 items passed, 129 s
    PASS  grid         7 of 7 items passed, 145 s
    PASS  bench        15 of 15 items passed, 253 s
    PASS  equiv        6 of 6 items passed, 255 s
    FAIL  crossings    7 of 9 items passed, 277 s
    PASS  macros       7 of 7 items passed, 323 s
    PASS  rtl          6 of 6 items passed, 326 s
    PASS  lvs          7 of 7 items passed, 435 s
    PASS  coverage     3 of 3 items passed, 532 s
    PASS  clocks       16 of 16 items passed, 576 s
    PASS  constrained  19 of 19 items passed, 576 s
    PASS  exceptions   3 of 3 items passed, 576 s
    PASS  sdc          21 of 21 items passed, 576 s
    PASS  power        4 of 4 items passed, 583 s
    PASS  gatesim      22 of 22 items passed, 598 s
    PASS  routing      6 of 6 items passed, 617 s
    PASS  ir           2 of 2 items passed, 814 s
    PASS  mutants      2 of 2 items passed, 938 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL boyle_dir (not signed off): 25 passed; failed: crossings, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults; not run: drc

=========================  ==============
Figure                     Value
=========================  ==============
Setup slack, SS            65.7 ps
Hold slack, TT             -3.8 ps (one scan input)
Static IR drop             1.92%
Power, workload            242.9 mW
Port skew                  53.5 ps
Mutants caught             90% (control 95%)
Placed cells (top)         28,137
=========================  ==============

The crossings item failed on the hclk chain's last flop, which the configuration named by the flop
that r7's stitching had chosen. The entry now names the register port's flops as a group, and a run
of crossings and structure alone on the same layout passes both::

    PASS  structure    7 of 7 items passed, 22 s
    PASS  crossings    9 of 9 items passed, 45 s

On r8, slack, electrical, drc and record were listed as pending. All four pass in the release run.

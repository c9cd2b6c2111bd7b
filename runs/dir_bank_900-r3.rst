dir_bank_900-r3: the partition laid out from the mended RTL at 1.111 ns
======================================================================

The grade's partition was built from the same RTL as dir_bank-r8 (commit 6f24806) with the grade's
constraints and settings (``make grade900.dir_bank.final``). Nothing else changed from
dir_bank_900-r2.

Results
-------

==========================  ================  ================
Figure                      dir_bank_900-r2   dir_bank_900-r3
==========================  ================  ================
Cells after synthesis       20,738            20,870
Utilization, placed         54.7%             57.7%
Cells, final                25,220            27,223
Cell area, final (um2)      3,900             4,107
WNS, placed (ps)            36.4              43.4
WNS, route (ps)             14.9              9.8
WNS, final (ps)             25.0              20.0
Hold at FF, final (ps)      12.8              11.4
Router violations           0                 0
==========================  ================  ================

Placement added about 2,000 cells over r2, most of them inverters and buffers of setup repair. Their
cause was not traced.

Sign-off
--------

``make GRADE=900 build/signoff/dir_bank_900/report.json`` at commit 29ec4ba, in the working build: SIGNOFF
PASS dir_bank_900, 28 passed. Setup slack at SS +22.1 ps, hold at FF +12.3 ps, power 33.18 mW on the SS
workload, static drop 0.38% of 0.63 V (2.4 mV, share 0.6%), mutants 26/30 and 18/20 with the bench of
that commit. CI on commit bdfa261, whose bench adds the bank-0 cases, gives 27/30 and 18/20.

The placed utilization of 57.7% fails the project's floorplan check (target 54% within one point) and
stands in ``signoff/pending``.

dir_bank-r8: the partition laid out from the mended RTL at 1.25 ns
=================================================================

The partition RTL now leaves a flushed way FLUSHED with its tag, refills a line into its own flushed way,
parks a request for a line whose miss waits on a FLUSH behind that miss, and keeps a pending mark on the
way of every line that entries still wait on. Run dir_bank-r7's layout could not take these changes by
an ECO (they reach the recall buffer's search and the victim choice, inside the lookup pipeline), so the
partition was synthesized and laid out again by the unchanged rules (``make dir_bank.final``, commit
6f24806).

Results
-------

From ``reports/*.metrics`` (final figures extracted by the flow):

==========================  ==============  ==============
Figure                      dir_bank-r7     dir_bank-r8
==========================  ==============  ==============
Cells after synthesis       19,690          20,336
Utilization, placed         53.3%           54.6%
Cells, final                24,368          24,895
Cell area, final (um2)      3,826           3,921
WNS, placed (ps)            46.3            55.6
WNS, route (ps)             10.7            11.4
WNS, final (ps)             20.0            25.3
Hold at FF, final (ps)      11.8            12.5
Router violations           0               0
==========================  ==============  ==============

Most of the added cells are the recall buffer's 20 added tag compares (the search by an entry's own
line). The worst path is not in the new logic.

Sign-off
--------

``make signoff.full.dir_bank`` at commit 851cf9a, in the working build (20 minutes at 7 jobs)::

    PASS  slack        36 of 36 items passed, 223 s
    PASS  drc          3 of 3 items passed, 1000 s
    PASS  ir           2 of 2 items passed, 1131 s
    PASS  mutants      2 of 2 items passed, 1190 s
    SIGNOFF PASS dir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==============  ==============
Figure                      dir_bank-r7     dir_bank-r8
==========================  ==============  ==============
Setup slack, SS (ps)        32.9            33.4
Hold slack, FF (ps)         11.7            12.4
Power, SS workload (mW)     29.37 (TT)      29.04 (SS)
Static drop                 0.29% of 0.7 V  0.40% of 0.63 V (2.5 mV)
Mutants caught              27/30, 18/20    27/30, 18/20
==========================  ==============  ==============

A first whole run at commit 29ec4ba failed the mutant check with 25 of 30: the new directed cases ran in
banks 4 and 5, never in bank 0, where the partition's mutants are placed. With those cases also in bank
0 and a core reset after the last LTIME beat (commit 9fbe8ea) the same draw gives 27 of 30.

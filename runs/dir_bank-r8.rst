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

dir_bank-r7: outline at 54%, SLVT tree and a hold round after routing
======================================================================

The partition RTL at 38743d3 was taken from synthesis to the final database, stream and the SS, TT
and FF views, and given a whole sign-off run, which ended in SIGNOFF PASS. Three changes from
dir_bank-r6, each for a figure that r6 missed or left thin.

Cause and fix
-------------

The outline of r6 (79.974 x 172 um, 13,755 um2) was sized before stitching by clock group removed
2,074 hold buffers, so the rows ran at 51.8%. The outline goal is now 13,500 um2. A first narrowing to
78.354 um gave 53.1% and one to 77.652 um gave 55.0%, since the cell area moves by about 70 um2 from
run to run. The partition is now 77.976 um wide (13,412 um2).

The tree took 225.6 ps at SS from the clock pin at the foot of the east edge to the flops, which left
the top little room under the 595 ps insertion limit. With the SLVT versions of the same buffers the
SS view gives 201.7 ps (TT 159.5, FF 139.5). SLVT now holds 21.0% of the cells against 9.9% in r6,
most of it from setup repair in the narrower outline. The limit is 32%.

After routing, hold at FF read 1.8 ps with extracted parasitics, and flat timing over both levels
reads hold inside a block 4 to 6 ps worse than the block alone. The final stage now reads the repair
round on the routed layout, which repairs hold to a 10 ps margin at both corners on its own
extraction. It added 244 cells. The final stage also writes the TT parasitics, because the TT view
had read a file from an earlier layout (about 2,000 unmatched nets in its log).

Results
-------

From ``reports/*.metrics`` and the sign-off run (setup at SS, hold at FF, final figures extracted):

==========================  ==============  ==============
Figure                      r6              r7
==========================  ==============  ==============
Outline (um)                79.974 x 172    77.976 x 172
Die area (um2)              13,755          13,412
Utilization, final          51.8%           54.5%
Cells, final                23,520          24,368
Cell area, final (um2)      3,815           3,826
WNS, route (ps)             6.3             10.7
WNS, final (ps)             27.3            20.0
Hold at FF, final (ps)      6.7             11.8
Sign-off setup slack (ps)   34.8            32.9
Sign-off hold slack (ps)    8.4             11.7
Clock insertion, SS view    225.6 ps        201.7 ps
Hold buffers                410 (0.86%)     669 (1.41%)
SLVT share                  9.9%            21.0%
Router violations           0               0
==========================  ==============  ==============

Sign-off (``signoff run signoff/dir_bank.toml --record``, 19 minutes at 6 cores)::

    PASS  slack        36 of 36 items passed, 235 s
    PASS  clocks       10 of 10 items passed, 490 s
    figures: ... die_area_um2=13412 core_area_um2=10249 cell_area_um2=3826.2 power_mw=29.372
      period_ns=1.25 setup_slack_ns=0.032884 hold_slack_ns=0.011681 ...
    SIGNOFF PASS dir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's floorplan check passes on ``3_place.odb`` (22 items, utilization 53.3% before the tree).
Its utilization band is now the target's 54% within one point, and the r6 placement fails it
(50.3%).

Input edges
-----------

Sign-off drives every input of the partition with an RVT BUFx4, which gives the link ports an edge of
15 to 17 ps at SS (57 ps on ``scan_en`` and 82 ps on ``scan_in[0]``, which carry larger loads). The
links of the top deliver slower edges. ``make checks.partition_inputs`` measured them on the release
1.3 build and timed the r7 layout with them, with the command below, where ``REL`` is the release
run's build folder::

    make checks.partition_inputs THREADS=4 KIT_DIR=REL/kit DIR_BANK_BUILD=REL/dir_bank \
      BOYLE_DIR_BUILD=REL/boyle_dir SIGNOFF_OUT=REL/signoff

At each corner the top's final database was read with the top's sign-off extraction, libraries and
functional constraints, and the slew at every data input pin of the eight partitions was taken (816
pins, the clock pins left out). The partition was then read with its own sign-off extraction and
set-up (the corner's libraries, the functional constraints with their port budgets, driving cell,
loads, derates and uncertainties, propagated clocks and on-chip variation) and timed as sign-off times
it. It was timed again with the largest delivered slew assigned to all 102 data inputs, at SS also
with the wire plan's 150 ps, and for hold with the sharpest delivered edge (the least slew). The
driving cell's delay was kept, so only the edge changed.

======  ==========  ==========  =========================  ==========
Corner  Largest ps  On a link   Slowest link pin           Least ps
======  ==========  ==========  =========================  ==========
SS      186.8       123.4       ``u_bank3/req_data[57]``   8.1
TT      167.6       100.8       ``u_bank3/req_data[1]``    5.4
FF      158.1       92.9        ``u_bank5/req_data[13]``   4.2
======  ==========  ==========  =========================  ==========

At every corner the largest slew was read at ``u_bank1/scan_in[3]``, a scan wire that the wire plan
leaves to repair, and the least at ``u_bank1/req_data[70]``. Every link stays under the plan's 150 ps
at all three corners.

======  =====  =========  =======  ========  ======  ===========  ======
Corner  Check  Edge       Slew ps  Worst ps  Change  Inputs ps    Change
======  =====  =========  =======  ========  ======  ===========  ======
SS      setup  BUFx4      (82.3)   32.4              214.7
SS      setup  delivered  186.8    32.4      0.0     161.6        -53.0
SS      setup  plan       150.0    32.4      0.0     169.6        -45.0
SS      hold   BUFx4      (82.3)   28.4              70.6
SS      hold   delivered  186.8    28.4      0.0     108.8        +38.2
SS      hold   plan       150.0    28.4      0.0     103.7        +33.1
SS      hold   sharpest   8.1      28.4      0.0     68.3         -2.3
TT      hold   BUFx4      (52.4)   19.4              36.2
TT      hold   delivered  167.6    19.4      0.0     68.8         +32.6
TT      hold   sharpest   5.4      19.4      0.0     34.9         -1.3
FF      hold   BUFx4      (35.8)   11.7              16.9
FF      hold   delivered  158.1    11.7      0.0     41.7         +24.7
FF      hold   sharpest   4.2      11.7      0.0     16.2         -0.8
======  =====  =========  =======  ========  ======  ===========  ======

The slew in brackets is the slowest port edge under the driving cell. "Inputs" is the worst slack
of the paths that start at a data input. Nothing misses. The partition's worst paths start inside it,
so its worst slack does not move with the input edge. They run from ``u_walk.raise_base_q[0]`` to
``u_walk.fill_time[23]`` (setup at SS), from ``u_walk.raise_offset_q[7]`` to the scan input of
``u_walk.raise_base_q[7]`` (hold at SS) and from ``u_ingress.beat[86]`` to the scan input of
``u_ingress.beat[50]`` (hold at TT and FF). Of the input paths, the worst setup path starts at
``req_data[4]`` and the worst hold path at ``req_data[59]``, each into its ``u_ingress.beat``
register, at every corner and edge. The slowest edge takes 53 ps of their 215 ps setup margin at SS,
and the sharpest edge 0.8 ps of their 16.9 ps hold margin at FF.

The check's own baselines match sign-off's figures to 0.1 ps, except setup at SS, which the router's
timer reads at 32.4 ps against sign-off's 32.9 ps on the same path.

The check fails on a missing input. With ``PARTITION_INPUTS_SIGNOFF`` pointing at an empty sign-off
folder it ended in error after reading the top::

    FAIL partition inputs dir_bank ff: build/signoff/dir_bank/parasitics/FF.spef is missing

An input edge of 600 ps at SS (``PARTITION_INPUTS_PLAN_SLEW=600``) still passes, because the input
paths keep 82.6 ps of setup slack and 159.2 ps of hold slack with it.

Not checked: the shift mode, setup at TT and FF, each pin with its own delivered slew (the largest
goes onto every input at once), rise and fall edges apart (each corner's figure is the larger of the
two), the slew limits inside the partition under the slower edges, and noise from neighbouring wires.

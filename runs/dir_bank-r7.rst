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

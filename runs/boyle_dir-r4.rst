boyle_dir-r4: top placement on the partition's own views
=========================================================

The same top netlist (RTL 26a75cb) was placed with the partition's abstract and SS and FF timing
views from its own flow, in place of the stand-ins of boyle_dir-r2. The partition is 69.66 um wide,
so the die became 326.592 x 551.62 um and the notch 151.308 x 355.87 um, with no change to the
scripts. The figures are estimates at SS with placement parasitics and ideal clocks, on partition
views that were written from its placement.

=====================  ===========  ===========
Figure                 r2           r4
=====================  ===========  ===========
WNS (ps)               -531.7       -712.7
TNS (ps)               -10,212      -142,985
Hold (ps)              -0.9         0.1
Cells                  19,271       24,786
Cell area (um2)        2,552.0      3,098.1
West column crossings  907          1,133
gcell edges short      28,930       48,904
=====================  ===========  ===========

Nets across the middle of the west column, by channel: south 105, middle 836, north 192. The router
reported::

    [WARNING GRT-9012] 5% of the die asks for more than detailed routing can fill, up to 356% near
    (93.5, 171.0) um. With 68838 tracks over 115% and 48904 gcell edges short of free tracks

The partition's real links load the middle channel still more, and the peak has moved to the foot of
the vertical channel of banks 1, 5 and 7. The fix planned in boyle_dir-r2, a region that holds the
south row's dispatch and return registers at the spine's south end, is still untried.

The worst paths now start at the crossbar's ``xrs0_ready`` (680 ps outside) and run through the
response select into ``u_response0.out_valid`` and ``out_data``, 1,894 ps against 1,181. About
1,200 ps of that is logic inside the top, where the budget leaves 530 ps. The ready input needs a
shallower path in the response output stage, which is an RTL change.

Not run: the clock tree and routing on these views, scan insertion at the top, and any sign-off check.

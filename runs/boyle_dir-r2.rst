boyle_dir-r2: first top placement and channel congestion
=========================================================

The top netlist was synthesized from RTL 26a75cb with the partitions as black boxes (13,865 cells,
3,939 registers, 2,178 um2). The partition had no views yet, so the run used a stand-in abstract of
72.0 x 172.0 um with its ports on the east edge on M4 and M6, and a stand-in timing view whose
arcs are the partition's own budgets (setup 500 ps, clock to output 437.5 ps). Every figure here is
an estimate at SS with placement parasitics and ideal clocks.

Scan chain ends
---------------

In boyle_dir-r1 the worst path ran from ``scan_in[33]`` on the south edge to ``u_bank7/scan_in[1]``
at the far end of the second column::

    625.0  625.0 v input external delay
          1125.1   data arrival time
    -500.0  710.0   library setup time
          -415.1   slack (VIOLATED)

The chain ends carry nothing in functional mode, and the south edge is up to 470 um from the north
row. The functional constraints now give ``scan_in`` and ``scan_out`` no outside share of the cycle.
Shift mode keeps its own budget.

Channel congestion
------------------

Global routing crossed the middle of the west column as follows.

=================  =========  ==============
Channel            Nets       Usable tracks
=================  =========  ==============
south (y = 0)      100        450
middle (y = 184)   627        450
north (y = 368)    180        450
over partitions    110        0
=================  =========  ==============

The router reported::

    [WARNING GRT-9012] 3% of the die asks for more than detailed routing can fill, up to 308% near
    (80.9, 217.7) um. With 40985 tracks over 115% and 28930 gcell edges short of free tracks

The total, about 1,000 nets, matches the plan, but the middle channel carries 139% of its usable
tracks while the south channel is at 22%. The spine logic sits around the crossbar pins, which stand
just above the middle channel, so the router takes the links of banks 1, 2 and 3 through the middle
channel too. The crowding peaks where that channel meets the vertical channel of banks 1, 5 and 7.
The 110 nets that cross over the partitions on horizontal layers lie in overflowed gcells and will not
route. The next step is to hold the dispatch and return registers of banks 0 to 3 in the south half of
the spine with a region, so that their links take the south channel. This was not tried in this run.

Timing
------

=====================  ===========  ===========
Figure                 r1           r2
=====================  ===========  ===========
WNS (ps)               -415.1       -531.7
TNS (ps)               -89,084      -10,212
Hold (ps)              -0.8         -0.9
Cells                  19,119       19,271
Cell area (um2)        2,545.8      2,552.0
=====================  ===========  ===========

With the chain ends freed, the worst path is the response select, from
``g_link[6].u_return.read_pointer`` through 28 cells to ``u_response1.out_data[19]``, at 1,717 ps
against 1,186. About 900 ps of it is logic before the wire, and one OA332x1 drives 40 fF with a
644 ps slew that repair left in place. 50 endpoints fail, all in the response path, the slice
time and the register file counters.

Not run: scan insertion at the top, and any check of the grid or the taps beyond the floorplan's
own reports.

dir_bank-r1: first synthesis and placement
==========================================

The bank RTL at bf7a383 was synthesized at SS for the 1,250 ps clock. This first synthesis
gave 17,587 cells, 3,511 of them registers, and 8,217.1 um2 with the four arrays (2,599 um2 of
cells). The placement of this run used a netlist synthesized a few minutes later from the same
RTL with uncommitted bank edits (17,345 cells, 3,511 registers), marked ``bf7a383+edits`` in the
table of runs. It was placed on the 72 x 172 um outline of the plan with global placement, scan
stitching, a second timing-driven placement, design repair and detailed placement, and no
timing repair.

::

    u_result.entry[1][22]$_DFFE_PP_/D   1177.20 1508.99 -331.79 (VIOLATED)
    u_walk.fill_time[10]$_DFF_P_/D      1173.64 1485.79 -312.15 (VIOLATED)

The worst path runs from a time array's read data (240 ps clock to output under the 10% derate
of the typical-only view) through the time compare into the result register. Design repair had
split the array outputs with BUFx2 fanout trees of 17 to 21 loads, which cost about 100 ps
each, and no step sized the path afterwards. Timing repair was added to the placement stage,
which run dir_bank-r2 measured.

=============  ===========  ===========
Figure         r1           r2
=============  ===========  ===========
WNS (ps)       -306.3       -60.2
TNS (ps)       -129,222     -6,196
Cells          20,771       21,337
Cell area      3,165 um2    3,216 um2
SLVT share     13.2%        21.4%
=============  ===========  ===========

Timing is at SS with ideal clocks and placement parasitics. Hold, routing and the fast corner
were not checked.

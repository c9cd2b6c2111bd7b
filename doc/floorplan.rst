Partition floorplan
===================

The ``dir_bank`` partition is 77.976 um wide and 172.0 um tall (13,412 um2). The core is inset by
one site (0.216 um) at the sides and one row (0.27 um) at the top and bottom, so it measures
77.544 x 171.45 um (13,295 um2). The four ``fakeram_256x128`` arrays stand in two columns of two,
and the standard cells fill a datapath column between the arrays and a strip on the east edge. The
figures are those of run dir_bank-r8.

.. figure:: images/dir_bank_placed.png

   The placed partition of run dir_bank-r8, drawn by ``make dir_bank.picture`` from its placed DEF.

Arrays
------

A ``fakeram_256x128`` is 16.72 x 84.0 um with every signal pin on its west edge on M4. The
arrays are found by their master and sorted by instance name, with names that contain ``tag``
in the west column and names that contain ``time`` in the second. The array with the lower
index stands at the bottom.

=============  ========================  ===========  ==================================
Array          Lower-left corner (um)    Orientation  Pins face
=============  ========================  ===========  ==================================
tag, index 0   (0.216, 0.288)            MY           east, into the datapath column
tag, index 1   (0.216, 87.504)           MY           east
time, index 0  (35.936, 0.288)           R0           west, into the datapath column
time, index 1  (35.936, 87.504)          R0           west
=============  ========================  ===========  ==================================

Both columns are flush with the core's bottom and top edges and the tag column with the west
edge, so that no row shorter than 14 um is left beside an array, where no tap could be placed.
The 3.2 um gap between the two arrays of a column is blocked for placement. Each array keeps a
halo of 1.0 um at its sides and 2.0 um at its ends, inside which rows are cut. The one-cycle
update runs from the tag and time read data through compare and add back to the write data of
all four arrays, so it stays inside the 17 um column between the halos.

East of the time arrays' halo the strip is 24.1 um wide, and it holds the link registers, the
queues, the recall buffer, the walk and the result register.

Rows and utilization
--------------------

The utilization is the cell area over the placeable area, which is the area of the rows less
the blocked gaps between stacked arrays. The rows are cut at the array halos, so the halos are
left out too. Its target is 54% after routing, and the outline is held to at most 14,000 um2. The
height is fixed by two stacked arrays and their end halos, so the outline is sized by its width,
which sets the east strip. Each um of width adds 171.45 um2 of rows there.

The outline of run dir_bank-r6 (79.974 um wide) had been sized before the scan chains were stitched
by clock group, which removed 2,074 hold buffers, so its rows ran at 51.8% after routing. The cell
area moves by about 70 um2 from run to run, and two narrower trials gave 53.1% at 78.354 um and
55.0% at 77.652 um. The outline is therefore 77.976 um wide (1,436 sites a row), with 7,027 um2 of
rows.

==========================  ======  ===============  ===========
Stage (run dir_bank-r8)     Cells   Cell area (um2)  Utilization
==========================  ======  ===============  ===========
Placed and repaired         24,175  3,834            54.6%
Clock tree and repair       24,598  3,900            55.5%
Routed                      24,669  3,905            55.6%
Final, after hold repair    24,895  3,921            55.8%
==========================  ======  ===============  ===========

Ports
-----

Every signal port is on the east edge, on M4, in one band at the foot of the edge. The top
routes over the partition only on M7, which is vertical, so it cannot drop onto a pin inside the
outline. It reaches the band from the channel beside the partition, where M4 runs horizontally
straight into the pins. The top mirrors each partition (MY), or turns it by 180 degrees, so that
the band lies next to the channel that the bank uses, and the wires reach it without crossing the
rest of the edge. M6 is left to the supply straps, which are the partition's supply pins.

The partition has 199 signal pins. Each stands on its own M4 track, and the pins are three
tracks (0.144 um at the M4 pitch of 48 nm) apart, so two free tracks lie between neighbours for
the top's wires to jog into. The band then takes 198 x 0.144 = 28.5 um. It starts on the first
track above 2.0 um, clear of the corner, and ends at 30.54 um, below a fifth of the edge. The
ports follow in this order from the bottom, buses in bit order:

===================================================  ===============================
Ports                                                Place on the east edge (um)
===================================================  ===============================
``req_valid``, ``req_data``, ``res_credit``,         2.028 to 16.284
``recall_credit``, ``scan_in``
``rst_n``, ``scan_en``, ``core_clk``                 16.428 to 16.716
``res_valid``, ``res_data``, ``req_credit``,         16.860 to 30.540
``wb_credit``, ``scan_out``
===================================================  ===============================

Each pin is 0.4 um long and 0.024 um wide.

Clock tree
----------

The tree starts at ``core_clk`` in the pin band and is built of SLVT BUFx8, BUFx12 and BUFx16f
on M5 and M6, with its skew bounded at 20 ps. The same sizes in LVT gave 225.6 ps at SS in
run dir_bank-r6, which left the top little room under the 595 ps insertion limit, and RVT ones
about 330 ps.

=======  ==================================  ==================================
Corner   Insertion in the view, latest (ps)  Insertion in the view, earliest (ps)
=======  ==================================  ==================================
SS       164.6                               108.5
TT       134.9                               85.8
FF       120.1                               73.1
=======  ==================================  ==================================

The figures are the clock-tree arcs of the timing views of run dir_bank-r8, which the top reads to
match each bank's flops against its own registers.

The arrays are taken off the tree before it is built, because the tree builder would give them a
short tree of their own, well ahead of the flops. Each array then gets a buffer of its own, four
sizes from SLVT BUFx4 to BUFx16f being tried on every level of the tree above its nearest ungated
flop. The pair that brings the array clock closest to 35 ps ahead of its 24 nearest flops, at SS
and without derates, is kept. The lead covers most of the arrays' input hold at FF and gives the
read data that much more time to the flops. An array pin hung straight on a tree net would add its
25 fF to that branch and delay every flop on it. On the final layout of run dir_bank-r8 the leads
are 35.5 to 40.3 ps at SS, the flops span 140.2 to 164.6 ps and the arrays 115.1 to 126.3 ps.

Power grid
----------

The cell rails are on M1 and M2 at the row pitch of 0.54 um. M5 straps run north to south
(0.12 um wide, 5.4 um pitch) and M6 straps east to west (0.288 um wide, 5.4 um pitch), and the
M6 straps are the supply pins for the top, which joins them from M7. The arrays bring their
supplies out as M4 bars across the macro every 0.384 um. Extra M5 straps at a 2.7 um pitch over
each array join those bars to the M6 straps. Routing stays on M2 to M6.

Taps
----

ASAP7 needs a tap within 30 um of every cell along the row. Every row segment starts and ends
with a tap cell, and taps are placed at most 25 um apart. The longest segment is the east strip
at 24.1 um, so run dir_bank-r8 needs no tap inside a segment and every cell lies within about
12 um of a tap.

900 MHz grade
-------------

The partition of the 900 MHz grade (Specification, section "900 MHz grade") has the floorplan above.
Its outline, array places and orientations, halos, east strip, pin band, clock tree method, power
grid and taps come from the 800 MHz settings, and the grade's own partition settings
(``grade900/dir_bank.tcl``) change nothing. The figures are those of run dir_bank_900-r3, which
synthesized the same RTL at 1.111 ns. The floorplan check passes 21 of its 22 items on the placed
database and fails the utilization, which is 57.7% against 54% within one point.

Synthesis at the shorter clock gives about 3% more cells (20,870 against 20,336), and setup repair
at placement inserts most of the rest, so the final layout holds 9% more cells than run dir_bank-r8.
The rows run at 58.4% after routing, 4.4 points above the target and just outside the band of 50
to 58% that the outline takes without resizing (Project checks, section "Floorplan and scan").

============================  ======  ===============  ===========  ========  =========
Stage (run dir_bank_900-r3)   Cells   Cell area (um2)  Utilization  WNS (ps)  Hold (ps)
============================  ======  ===============  ===========  ========  =========
Placed and repaired           26,542  4,054            57.7%        43.4      16.6
Clock tree and repair         26,927  4,087            58.2%        25.1      10.1
Routed                        26,992  4,090            58.2%        9.8       10.0
Final, after hold repair      27,223  4,107            58.4%        20.0      11.4
============================  ======  ===============  ===========  ========  =========

Setup is taken at SS and hold at FF, on the flow's estimates before the final stage and on its
extraction there. The cells are 23.5% SLVT, and hold repair added 482 buffers (0.90% of the cell
area), against 529 on run dir_bank-r8.

The tree is built by the same settings and comes out about 10 ps shorter than on run dir_bank-r8.

=======  ==================================  ==================================
Corner   Insertion in the view, latest (ps)  Insertion in the view, earliest (ps)
=======  ==================================  ==================================
SS       152.5                               108.1
TT       124.5                               86.1
FF       110.3                               74.6
=======  ==================================  ==================================

On the final layout the flops span 132.5 to 152.5 ps at SS and the arrays 113.6 to 118.3 ps, so the
arrays lead their 24 nearest flops by 32.7 to 35.6 ps, around the planned 35 ps.

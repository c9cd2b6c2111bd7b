Partition floorplan
===================

The ``dir_bank`` partition is 79.974 um wide and 172.0 um tall. The core is inset by one site
(0.216 um) at the sides and one row (0.27 um) at the top and bottom, so it measures
79.542 x 171.45 um (13,637 um2). The four ``fakeram_256x128`` arrays stand in two columns of two,
and the standard cells fill a datapath column between the arrays and a strip on the east edge.

.. figure:: images/dir_bank_placed.png

   The placed partition, drawn by ``make dir_bank.picture`` from the placed DEF.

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

Rows and utilization
--------------------

The utilization is the cell area over the placeable area, which is the area of the rows less
the blocked gaps between stacked arrays. The rows are cut at the array halos, so the halos are
left out too. Its target is 54% after routing. The height is fixed by two stacked arrays and
their end halos, so the outline is sized by its width, which sets the east strip. Each um of
width adds 171.45 um2 of rows there.

The areas below are those of the bank RTL with a recall depth of 21, six scan chains and
registered link inputs, placed and routed on a trial outline 80.892 um wide with 7,527 um2 of
rows.

==================================================  ==============
Step                                                Cell area (um2)
==================================================  ==============
Synthesis (20,017 cells, 4,813 registers)           3,069
Scan flops swapped in                               3,534
Placed and repaired (22,875 cells)                  3,736
Clock tree, hold repair and routing (25,354 cells)  3,962
==================================================  ==============

The trial stood at 52.6%. A narrower outline needs a little more repair, so about 3,980 um2 is
taken for the routed cells, and at 54% they need 7,370 um2 of rows. That is 157 um2 less than the
trial, so the outline is 0.916 um narrower, 79.974 um (1,481 sites). The routed partition then
holds 4,014 um2 of cells (54.5%) and 7,370 um2 of rows, and the placed one 3,783 um2 (51.3%).

East of the time arrays the strip is 26.1 um wide, and it holds the link registers, the queues,
the recall buffer, the walk and the result register.

Ports
-----

Every signal port is on the east edge, on M4, in one band at the foot of the edge. The top
routes over the partition only on M7, which is vertical, so it cannot drop onto a pin inside the
outline. It reaches the band from the channel beside the partition, where M4 runs horizontally
straight into the pins. The top mirrors each partition (MY), or turns bank 1 by 180 degrees, so
that the band lies next to the channel that the bank uses, and the wires reach it without
crossing the rest of the edge. M6 is left to the supply straps, which are the partition's supply
pins.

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

The tree starts at ``core_clk`` in the pin band and is built of LVT BUFx8, BUFx12 and BUFx16f
on M5 and M6, with its skew bounded at 20 ps. SLVT buffers of the same sizes gave a shorter tree
than planned and RVT ones about 330 ps before routing.

The arrays are taken off the tree before it is built, because the tree builder would give them a
short tree of their own, well ahead of the flops. Each array then gets a buffer of its own, four
sizes from SLVT BUFx4 to BUFx16f being tried on every level of the tree above its nearest ungated
flop. The pair that brings the array clock closest to 35 ps ahead of its 24 nearest flops, at SS
and without derates, is kept. The lead covers most of the arrays' input hold at FF and gives the
read data that much more time to the flops. An array pin hung straight on a tree net would add its 25 fF to that
branch and delay every flop on it.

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
with a tap cell, and taps are placed at most 25 um apart. With no segment longer than the strip
or the column, every cell lies within 9 um of a tap.

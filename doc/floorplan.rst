Partition floorplan
===================

The ``dir_bank`` partition is 69.66 um wide and 172.0 um tall. The core is inset by one site
(0.216 um) at the sides and one row (0.27 um) at the top and bottom, so it measures
69.228 x 171.45 um (11,869 um2). The four ``fakeram_256x128`` arrays stand in two columns of two,
and the standard cells fill a datapath column between the arrays and a strip on the east edge.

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

The utilization is the cell area over the core area less the array area, and its target is 54%.
The height is fixed by two stacked arrays and their end halos, so the outline is sized by its
width, which sets the east strip.

==================================================  ==============
Step                                                Cell area (um2)
==================================================  ==============
First synthesis (17,587 cells)                      2,599
Scan flops swapped in                               2,969
Placed and repaired (21,214 cells)                  3,218
Clock tree and hold repair, about 5% more           3,380
==================================================  ==============

At 54%, 3,380 um2 of cells need 6,260 um2 of core beside the 5,618 um2 of arrays, so the core
must hold 11,878 um2. Divided by the core height of 171.45 um, that gives a core 69.3 um wide,
and the die is 69.66 um (1,290 sites). The placed design then stands at 51.5%.

East of the time arrays the strip is 15.8 um wide, and it holds the queues, the recall buffer,
the walk and the result register next to the ports. The rows left after the arrays, halos and
the blocked gaps hold 5,601 um2 of sites.

Ports
-----

Every port is on the east edge, on M4. The top routes over the partition only on M7, which is
vertical, so it cannot drop onto a pin inside the outline. It reaches an east-edge pin from the
channel beside the partition, where M4 runs horizontally straight into the pin. M6 is left to the
supply straps, which are the partition's supply pins.

===================================================  ===============================
Ports                                                Place on the east edge (um)
===================================================  ===============================
``req_valid``, ``req_data``, ``res_ready``,          2 to 83, in bit order
``recall_credit``, ``scan_in``
``rst_n``, ``scan_en``                               84 to 86
``core_clk``                                         87
``res_valid``, ``res_data``, ``req_credit``,         89 to 170, in bit order
``wb_credit``, ``scan_out``
===================================================  ===============================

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

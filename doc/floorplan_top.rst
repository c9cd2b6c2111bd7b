Top floorplan
=============

The top level ``boyle_dir`` is an L-shaped block that holds the eight ``dir_bank`` partitions in a
grid of partition-sized slots separated by 12 um channels. A 12 um spine on the west edge holds the
ports and the top logic. The data array takes the north-east notch. Every size below follows from the
partition's abstract, which the floorplan script reads from the library, so the outline moves with the
partition. The figures are given for the partition at 72.0 x 172.0 um. At the partition's current
width of 69.66 um the outline is 9.3 um narrower (326.592 um) and nothing else changes. The pictures are drawn with that abstract.

.. image:: images/boyle_dir_floorplan.png
   :width: 320

Outline
-------

Columns step by one partition width and one channel, starting after the spine. Rows step by one
partition height and one channel, starting after the south channel. Each step is rounded down to the
site (0.054 um) in x and to the row (0.27 um) in y, so no channel is wider than 12 um.

==================  ===================================  ============
Item                Rule                                 Value (um)
==================  ===================================  ============
Column origins      12 + k (W + 12), k = 0 to 3          11.988, 95.958, 179.928, 263.898
Row origins         12 + r (H + 12), r = 0 to 2          11.88, 195.75, 379.62
Die width           last column origin + W               335.898
Die height          last row origin + H                  551.62
Notch               from (third column, second row)      155.97 x 355.87
                    to the north-east corner
==================  ===================================  ============

The notch covers 30.0% of the bounding box. Vertical channels are 11.97 um wide and horizontal
channels 11.87 um tall.

The die is a six-point polygon. Rows are cut to the L, so no cell can be placed in the notch, and the
DEF carries the outline that the data array abuts. The global router, the detailed router and the grid
generator see only the bounding box, so the notch also carries a hard placement blockage and an
obstruction on every metal layer. The obstruction stands 0.1 um back from the two notch edges, because
a pin that touches an obstruction cannot be reached. Rows stand two rows (0.54 um) back from every edge,
so that the rails and their vias keep clear of the die edge and of that obstruction. A rectangular die
with the notch as a blockage was also possible, but its rows would run into the notch and the outline
would not show the data array's corner.

Partitions
----------

Banks 0 to 3 form the south row from west to east. Banks 4 and 6 stand above bank 0 in the west
column, and banks 5 and 7 above bank 1. The partitions are found by their master and placed by
instance name. Every partition port is on the partition's own east edge, so all eight are mirrored
(MY). The west column then faces the spine, and each of the others faces the vertical channel on its
west side.

========  ======  ===  ============  ================================
Instance  Column  Row  Orientation   Ports face
========  ======  ===  ============  ================================
u_bank0   0       0    MY            spine
u_bank1   1       0    MY            channel at x = 84 um
u_bank2   2       0    MY            channel at x = 168 um
u_bank3   3       0    MY            channel at x = 252 um
u_bank4   0       1    MY            spine
u_bank5   1       1    MY            channel at x = 84 um
u_bank6   0       2    MY            spine
u_bank7   1       2    MY            channel at x = 84 um
========  ======  ===  ============  ================================

Channels
--------

The horizontal channels at y = 0, 184 and 368 um join the vertical channels to the spine. The links of
banks 1, 2, 3, 5 and 7 cross the west column through them, about 182 wires a bank (request 91, result
87, credits 4), with about 90 more for the command and test signals.

==========================  ========  ========  ======
Layer (horizontal)          Pitch     Tracks    Usable
==========================  ========  ========  ======
M2                          0.036     307
M4                          0.048     247
M6                          0.064     185
Total in one 11.87 um channel           739       450
==========================  ========  ========  ======

Three channels give 1,350 usable tracks for about 1,000 wires. Over the partitions only M7 is free,
and it runs north to south, so it carries no crossing wire. The measured crossings are in the
placement run records.

Pins
----

Pins are placed by edge. The notch pins and the clock pins are put on tracks by the script, and the
rest go to regions of their edge.

==========================================  ==============  =====  =========================
Pins                                        Edge            Layer  Position (um)
==========================================  ==============  =====  =========================
``core_clk``                                west            M6     y = 189.8, middle channel
``core_rst_n``                              west            M4     y = 184 to 196
``xrq0_*``, ``xrq1_*``                      west            M4     y = 196 to 290
``xrs0_*``, ``xrs1_*``                      west            M4     y = 290 to 384
``hclk``                                    west            M6     y = 6.0, south channel
``orc_*``, ``slice_id``                     south           M5     x = 2 to 40
``ahb_*``, ``hresetn``                      south           M5     x = 40 to 100
``scan_en``, ``test_mode``, ``scan_*``      south           M5     x = 100 to 176
``dac_valid``, ``dac_ready``,               notch west      M4     from 2 um above the
``dac_data[19:0]``                                                 notch corner, 0.96 apart
``dac_data[39:20]``                         notch south     M5     from 2 um east of the
                                                                   notch corner, 0.96 apart
==========================================  ==============  =====  =========================

Each channel's bus is kept in bit order. Pins of one edge stand at least 0.384 um apart.

Power grid
----------

The standard cells in the spine and the channels take M1 and M2 rails. Straps run on M7, M8 and M9.
Every partition brings VDD and VSS out on M6 straps, which the M7 straps cross and join by vias.

=====  ==========  =========  ==========  ==========================================
Layer  Direction   Width      Pitch       Placement
=====  ==========  =========  ==========  ==========================================
M1/M2  horizontal  0.018      0.54        rails on every row
M7     vertical    0.544      21.0        VDD at x = 3, VSS 5 um east of it
M8     horizontal  1.6        10.0        VDD at y = 2, VSS 5 um north of it
M9     vertical    1.6        8.0         VDD at x = 2, VSS 4 um east of it
=====  ==========  =========  ==========  ==========================================

The M7 pitch is a quarter of the column pitch (W + 12 um), so one VDD and VSS pair lands in the spine
and in every vertical channel, where the rails are only 10 um long, and three pairs cross each
partition. Rails reach M7 through via stacks. The M6 to M7 cuts are placed at a pitch of 0.34 x 0.08 um
and the M8 to M9 cuts at 0.114 um, because the grid generator's default cut spacing breaks the via
rules on those layers. Every layer is obstructed in the notch, so no strap enters it.

The block is fed from supply bumps on a 40 um checkerboard of 16 um pads, VDD where the bump's row and
column numbers add up to an even number. Bumps whose pad would reach into the notch are left out,
which leaves 72. The M9 pitch of 8 um puts two straps of each net under every pad, and each bump feeds
its own net's straps at three points, at its centre and 5 um to either side. The feed points are
generated from the grid into ``flow/boyle_dir/bumps.toml`` as the sign-off configuration's
``power.sources``.

The static drop at the top is limited to 2% of the supply, with 1% left to the partition, at 4 mW for
each of the 32 SRAMs.

Clock
-----

``core_clk`` enters the west edge level with the middle horizontal channel. The trunk runs up and down
the spine, and branches leave it along the three horizontal channels and turn into the vertical
channels towards each partition's clock port. The longest branches, to bank 3 at the end of the short
leg and to bank 7 at the top of the second column, are about 360 um from the port. Every branch is
matched to them. The spine registers are tapped from the trunk where the partition branches leave it,
so most of their path is shared with the banks. Clock wires run on M5 to M7 with BUFx12 stages. The
plan allows 260 ps of insertion in the top tree and 220 ps in the partition.

``hclk`` enters at the south-west corner, next to the register port that it clocks.

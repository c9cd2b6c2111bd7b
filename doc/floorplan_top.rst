Top floorplan
=============

The top level ``boyle_dir`` is an L-shaped block that holds the eight ``dir_bank`` partitions in a
grid of partition-sized slots separated by 12 um channels. A 12 um spine on the west edge holds the
ports and the top logic. The data array takes the north-east notch. Every size below follows from the
partition's abstract, which the floorplan script reads from the library, so the outline moves with the
partition. The figures are given for the partition at 75.978 x 172.0 um.

.. image:: images/boyle_dir_floorplan.png
   :width: 320

Outline
-------

Columns step by one partition width and one channel, starting after the spine. Rows step by one
partition height and one channel, starting after the south channel. Each step is rounded down to the
site (0.054 um) in x and to the row (0.27 um) in y, so no channel is wider than 12 um.

==================  ===================================  ================================
Item                Rule                                 Value (um)
==================  ===================================  ================================
Column origins      12 + k (W + 12), k = 0 to 3          11.988, 99.954, 187.92, 275.886
Row origins         12 + r (H + 12), r = 0 to 2          11.88, 195.75, 379.62
Die width           last column origin + W               351.864
Die height          last row origin + H                  551.62
Notch               from (third column, second row)      163.944 x 355.87
                    to the north-east corner
==================  ===================================  ================================

The notch covers 30.1% of the bounding box. Vertical channels are 11.97 um wide and horizontal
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
instance name. Every partition port sits in a band at the lower part of the partition's own east
edge, and each bank is turned so that this band faces the channel that its links take to the spine.

The script names that channel for each bank and tries the four orientations. It keeps the one that
brings the mean position of the bank's signal pins nearest the slot corner on the spine side of that
channel, which is the lower-left corner for the spine and for a channel below the slot, and the
upper-left corner for a channel above it. The pins are read from the abstract, so a new pin band
turns the banks without a change to the script.

========  ======  ===  ============  ===========  ===================================
Instance  Column  Row  Orientation   Links take   Pin band
========  ======  ===  ============  ===========  ===================================
u_bank0   0       0    MY            spine        west edge, lower part
u_bank1   1       0    R180          middle       west edge, upper part, at y = 184
u_bank2   2       0    MY            south        west edge, lower part, at y = 12
u_bank3   3       0    MY            south        west edge, lower part, at y = 12
u_bank4   0       1    MY            spine        west edge, lower part
u_bank5   1       1    MY            middle       west edge, lower part, at y = 196
u_bank6   0       2    MY            spine        west edge, lower part
u_bank7   1       2    MY            north        west edge, lower part, at y = 380
========  ======  ===  ============  ===========  ===================================

Banks 1, 2, 3, 5 and 7 reach their channel through the vertical channel on their west side, and
each run in a vertical channel is short because the band sits at the channel's end.

Channels
--------

The horizontal channels at y = 0, 184 and 368 um join the vertical channels to the spine. A bank's
links and test wires take 198 tracks: the request link (valid and 91 bits), the result link (valid and
87 bits), four credit wires, six scan inputs and six scan outputs, the reset and the scan enable. The
clock comes on its own tree. The command to the data array (42 wires) leaves the spine through the
middle channel towards the notch corner.

The track counts are read from the floorplan's track grids. After the power straps and the via
blockage 450 of each channel's horizontal tracks are counted as usable.

=====================  =====  =====  =====  =====  ======  ========================  =====  ====
Channel                M2     M4     M6     Total  Usable  Carries                   Wires  Use
=====================  =====  =====  =====  =====  ======  ========================  =====  ====
south (y = 0)          307    248    186    741    450     banks 2 and 3             396    88%
middle (y = 184)       307    247    186    740    450     banks 1 and 5, command    438    97%
north (y = 368)        307    247    186    740    450     bank 7                    198    44%
=====================  =====  =====  =====  =====  ======  ========================  =====  ====

The vertical channels and the spine hold 333 M3, 250 M5 and 187 M7 tracks each. Banks 1 and 5 share
the vertical channel at x = 88 um, but bank 1 uses it below the middle channel and bank 5 above it,
so no stretch of it carries more than one bank. Over the partitions only M7 is free, and it runs north
to south, so it carries no crossing wire.

The middle channel is the fullest. Turning bank 5 by R180 would bring its band to y = 368 and move its
links to the north channel, which would even out the two channels (240 and 396 wires). The measured crossings are in the placement run records.

Link registers
--------------

The registers on each bank's links are held where those links meet the spine, so that a link never
runs past its meeting point and back. They are found from the bank's pins: every register that drives
a bank input, or that a bank output reaches through at most three cells, belongs to that bank. Nets
shared by all banks (reset, scan enable, clock) and the scan chain ends are left out.

There is one inclusive region for each horizontal channel. It covers the spine from 25 um below the
channel to 25 um above it, widened over the pin band of the west column bank that joins it, and the
first 25 um of the channel east of the spine. Other cells may also be placed in a region.

=========  ==========================  ==========================================
Region     Banks                       Spine part
=========  ==========================  ==========================================
south      0, 2, 3                     y = 0.5 up to 25 um above bank 0's band
middle     1, 4, 5                     y = 159 up to 25 um above bank 4's band
north      6, 7                        y = 343 up to 25 um above bank 6's band
=========  ==========================  ==========================================

A register that belongs to banks of two regions is left free.

Pins
----

Pins are placed by edge. The notch pins and the clock pins are put on tracks by the script, and the
rest go to regions of their edge.

==========================================  ==============  =====  =========================
Pins                                        Edge            Layer  Position (um)
==========================================  ==============  =====  =========================
``core_clk``                                west            M6     y = 101.8 (see Clock)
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

A bank's clock trunk runs along the middle of the spine to the bank's channel, east along the
channel and along the vertical channel to the partition's clock port. The floorplan puts ``core_clk``
on the west edge at the height that makes the longest of these routes shortest, which is y = 101.8 um
with 395 um to the farthest port (bank 3 in the south row and bank 7 in the north row come out
nearly equal). A BUFx12 root stage there drives one trunk for each partition and each spine tap. The
spine taps end at the spine's junction with each horizontal channel, where the partition trunks leave
it. Each trunk takes one BUFx12 stage for every 130 um of its own route, at least one, with the first
stage beside the root so that the root drives short wires only. Clock wires run on M5 to M7.

Top flops take the tap of the nearest channel. Clock gates take a tap of their own beside it,
because the tree builder does not balance the trees behind gates against the rest. The output
registers (below) and their gates take two more taps. The tree builder then builds the leaves below
every tap, below every gate and for ``hclk``, and the trunks are left as they are.

The trunks are matched afterwards at SS. A bank's flops stand at its port arrival plus the
partition's own insertion, which is read from the ``max_clock_tree_path`` arc of its slow view.
Each tap's flops stand at their mean arrival, and a gate tap's at the mean over all the flops behind
its gates. The latest bank or tap at the start sets the target. In the first round every bank and tap is
padded with BUFx12 stages (about 28 ps each) at the end of its trunk, and in two more rounds each
gate's own tree is padded behind the gate as well. Padding behind a gate is kept small, because it
makes the gate's enable late against the gate's own clock. The output register taps aim 50 ps below
the target. ``reports/4_cts.groups`` lists the arrival of every group after repair.

Output registers
~~~~~~~~~~~~~~~~

The registers that drive an output port, directly or through the reset AND, are found by tracing
each port back. When such a register sits behind a clock gate, the gate moves with it.

An output budget is met when the register's clock arrival L, its clock-to-output delay (about 55 ps)
and the pin drive (about 40 ps) fit into the cycle less the output delay D and the 40 ps
uncertainty. The budgets count from the mean arrival M of the top's registers, so the condition is
L + 95 <= M + 1,210 - D at SS.

=================================  ========  ====================
Ports                              D (ps)    Latest arrival L
=================================  ========  ====================
``xrs*``, ``xrq*_ready``           625       M + 490 ps
``orc_*``                          560       M + 555 ps
``dac_*``                          440       M + 675 ps
=================================  ========  ====================

Counted from the mean arrival every budget holds with a wide margin. Counted from the clock port,
as in the specification's derivation, the response outputs need L <= 1,210 - 625 - 95 = 490 ps
against about 504 ps for a register at the planned insertion. The output registers are therefore
tapped 50 ps ahead of the top's other registers, about 450 ps at the planned insertion, which meets
both readings. Sign-off also requires the registers on port paths to lie within 5% of the period
(62.5 ps) of the mean, which bounds the advance. The paths from the return buffers into the output
registers lose those 50 ps of setup.

Link budgets
~~~~~~~~~~~~

The partition's views time its side of each link. The top's constraints hold the top to its own
share. A request link must reach the partition pin within 750 ps of its register's clock edge, and a
result link has 812.5 ps less the 40 ps uncertainty from the partition pin to its return register.
Both bounds are taken without clock latency, since both shares count from the mean arrival of their
level's registers and the trunks line those up.

``hclk`` enters at the south-west corner, next to the register port that it clocks. Its tree is built
by the tree builder alone and is not balanced with the core tree.

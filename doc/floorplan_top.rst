Top floorplan
=============

The top level ``boyle_dir`` is an L-shaped block that holds the eight ``dir_bank`` partitions in a
grid of partition-sized slots separated by 12 um channels. A 24 um spine on the west edge holds the
ports and the top logic. The data array takes the north-east notch. Every size below follows from the
partition's abstract, which the floorplan script reads from the library, so the outline moves with the
partition. The figures are given for the partition at 79.974 x 172.0 um.

The spine was first 12 um wide. The top logic (about 2,400 um2 synthesized and 3,300 to 3,900 um2
placed) did not fit its 6,600 um2 at a routable density, so the placer spread most of it into the
channels, which then ran at up to twice their capacity. At 24 um the spine holds every top cell at
about 25% of its rows, and only the buffers of long channel wires are placed outside it.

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
Column origins      24 + k (W + 12), k = 0 to 3          23.976, 115.938, 207.9, 299.862
Row origins         12 + r (H + 12), r = 0 to 2          11.88, 195.75, 379.62
Die width           last column origin + W               379.836
Die height          last row origin + H                  551.62
Notch               from (third column, second row)      171.936 x 355.87
                    to the north-east corner
==================  ===================================  ================================

The notch covers 29.2% of the bounding box. Vertical channels are 11.988 um wide and horizontal
channels 11.87 um tall before the partitions are lowered onto the M4 tracks (see Partitions).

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

Every partition pin lies on an M4 track of the partition's own grid, but at the slot heights above a
turned partition's pins fall between the top's M4 tracks, where the detailed router cannot reach
them. Each bank is therefore lowered until its pins meet the top's M4 tracks (48 nm pitch). The MY
banks stand at y = 11.856, 195.744 and 379.584 um, and the R180 banks at 11.864 and 195.704 um, so the
banks of one row differ by a few nanometres. Scripts that need the channels take each row's lowest
bottom and highest top.

========  ======  ===  ============  ===========  ===================================
Instance  Column  Row  Orientation   Links take   Pin band
========  ======  ===  ============  ===========  ===================================
u_bank0   0       0    MY            spine        west edge, lower part
u_bank1   1       0    R180          middle       west edge, upper part, at y = 184
u_bank2   2       0    MY            south        west edge, lower part, at y = 12
u_bank3   3       0    MY            south        west edge, lower part, at y = 12
u_bank4   0       1    MY            spine        west edge, lower part
u_bank5   1       1    R180          north        west edge, upper part, at y = 368
u_bank6   0       2    MY            spine        west edge, lower part
u_bank7   1       2    MY            north        west edge, lower part, at y = 380
========  ======  ===  ============  ===========  ===================================

Banks 1, 2, 3, 5 and 7 reach their channel through the vertical channel on their west side. Each band
sits at the end of the partition that faces its channel, so every run in a vertical channel is about
30 um long and no stretch of a vertical channel carries more than one bank.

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
middle (y = 184)       307    247    186    740    450     bank 1, command           240    53%
north (y = 368)        307    247    186    740    450     banks 5 and 7             396    88%
=====================  =====  =====  =====  =====  ======  ========================  =====  ====

The vertical channels hold 333 M3, 250 M5 and 187 M7 tracks each, and the spine twice as many. Over
the partitions only M7 is free, and it runs north to south, so it carries no crossing wire and the
spine alone carries the top's vertical wires. The placement stage writes ``reports/3_place.channels``
with the nets that cross the middle of the west column in each channel and the gcells over the
router's adjusted capacity in each part of the die. The measured figures are in the run records.

Spine placement
---------------

A hard placement blockage covers everything east of the spine while the top logic is globally
placed, both for the first placement that the scan stitching uses and for the timing-driven one. It
is removed before repair, so that the buffers that long channel wires need can be placed along them.
The notch keeps its own blockage. Every top cell except those buffers stays in the spine.

The registers on each bank's links are placed by the timing-driven placer. Inclusive regions that
held them where their links meet the spine were tried and dropped, because the placer packed their
members against the region's upper edge and crowded the spine above it.

Each return buffer has a registered head and two backing entries. Only the heads should run along
the spine to the response select, so a bank's entries belong beside its head. Bands that held the
entries where the bank's link arrives were tried and dropped. With the heads in those bands, the pop
from the response select loops through a head across the spine and missed the cycle by 200 ps. With
the heads left free, or all eight in one band, the heads and the select crowded one stretch of the
spine. Without bands six of the eight banks keep their entries beside the head, and banks 2 and 3
spread theirs along the spine.

Pins
----

Pins are placed by edge. The notch pins and the clock pins are put on tracks by the script, and the
rest go to regions of their edge.

==========================================  ==============  =====  =========================
Pins                                        Edge            Layer  Position (um)
==========================================  ==============  =====  =========================
``core_clk``                                west            M6     y = 97.7 (see Clock)
``core_rst_n``                              west            M4     y = 184 to 196
``xrq0_*``, ``xrq1_*``                      west            M4     y = 90 to 184
``xrs0_*``, ``xrs1_*``                      west            M4     y = 196 to 290
``hclk``                                    west            M6     y = 6.0, south channel
``orc_*``, ``slice_id``                     west            M4     y = 2 to 40
``ahb_*``, ``hresetn``                      west            M4     y = 44 to 88
``scan_en``, ``test_mode``, ``scan_*``      south           M5     x = 100 to 176
``dac_valid``, ``dac_ready``,               notch west      M4     from 2 um above the
``dac_data[19:0]``                                                 notch corner, 0.96 apart
``dac_data[39:20]``                         notch south     M5     from 2 um east of the
                                                                   notch corner, 0.96 apart
==========================================  ==============  =====  =========================

The crossbar pins stand on either side of the middle channel, so the spine logic between them sits
halfway between the north and south links. Each channel's bus is kept in bit order. Pins of one edge
stand at least 0.384 um apart. The recall and register ports take the west edge below the requests.
On the south edge their wires ran west along the south channel beside the links of banks 2 and 3,
which overflowed the channel's west end.

The notch pins are 0.3 um long and end 0.1 um short of the notch edge. The detailed router counts
the notch as an obstruction and marks any pin that touches it, and a longer pin under the M7 strap
at x = 227 um meets the strap's via stack on the last rail.

Routing
-------

Signal wires use M2 to M7 and clock wires M5 to M7. The global router holds back a fifth of the
tracks of each layer for pin access, where the partition holds back a quarter, because the top's rows
are only about a tenth full and the spine's through wires need the rest. The routed layout has no
router marker.

.. image:: images/boyle_dir_routed.png
   :width: 320

Power grid
----------

The standard cells in the spine and the channels take M1 and M2 rails. Straps run on M7, M8 and M9.
Every partition brings VDD and VSS out on M6 straps, which the M7 straps cross and join by vias.

=====  ==========  =========  ==========  ==========================================
Layer  Direction   Width      Pitch       Placement
=====  ==========  =========  ==========  ==========================================
M1/M2  horizontal  0.018      0.54        rails on every row
M7     vertical    0.544      22.99       VSS 3.3 um inside each vertical channel,
                                          VDD 5 um east of it
M7     vertical    0.288      one strap   VDD at x = 9.4, in the spine
M8     horizontal  1.6        10.0        VDD at y = 2, VSS 5 um north of it
M9     vertical    1.6        8.0         VDD at x = 2, VSS 4 um east of it
=====  ==========  =========  ==========  ==========================================

The M7 pitch is a quarter of the column pitch (W + 12 um), so one VDD and VSS pair lands in the spine
(at x = 15.2 and 20.2 um) and in every vertical channel, where the rails are only 10 um long, and
three pairs cross each partition. The spine's rails reach 20 um west of its VDD strap, and the thin
M1 and M2 rails over that length dropped 17 mV of VDD at the west edge, so one more VDD strap stands
halfway, at x = 9.4 um. The spine is short of vertical tracks between y = 238 and 325 um, where the
response pins are. A VDD and VSS pair at x = 3.3 and 8.3 um failed global routing there, and so did
a single VDD strap of the full 0.544 um at x = 3.3 um in one of two placements, so the strap is
0.288 um wide and stands clear of the pins. The spine's VSS strap is 15 um from the west edge, and
its drop stays within the share without a second one. Rails reach M7 through via stacks. The M6 to M7 cuts are placed at
a pitch of 0.34 x 0.08 um and the M8 to M9 cuts at 0.114 um, because the grid generator's default cut
spacing breaks the via rules on those layers. Every layer is obstructed in the notch, so no strap
enters it.

The block is fed from supply bumps on a 40 um checkerboard of 16 um pads, VDD where the bump's row and
column numbers add up to an even number. Bumps whose pad would reach into the notch are left out,
which leaves 85. The M9 pitch of 8 um puts two straps of each net under every pad, and each bump feeds
its own net's straps at three points, at its centre and 5 um to either side. The feed points are
generated from the grid into ``flow/boyle_dir/bumps.toml`` as the sign-off configuration's
``power.sources``.

The static drop at the top is limited to 2% of the supply, with 1% left to the partition, at 4 mW for
each of the 32 SRAMs. The final stage runs its own static analysis at SS with the feed points of
``bumps.toml`` as sources and writes the voltage of every supply pin to ``reports/6_final_*.voltage.csv``.
It reads about half again the drop that sign-off finds at typical, so it serves to compare layouts.

Clock
-----

A bank's clock trunk runs along the middle of the spine to the bank's channel, east along the
channel and along the vertical channel to the partition's clock port. The floorplan puts ``core_clk``
on the west edge at the height that makes the longest of these routes shortest, which is y = 97.7 um
with 415 um to the farthest port (bank 3 in the south row and banks 5 and 7 in the north channel come
out nearly equal). A BUFx12 root stage there drives one trunk for each partition and each spine tap. The
spine taps end at the spine's junction with each horizontal channel, where the partition trunks leave
it. Each trunk takes one BUFx12 stage for every 130 um of its own route, at least one, with the first
stage beside the root so that the root drives short wires only. Clock wires run on M5 to M7.

Top flops take the tap of the nearest channel. Clock gates are grouped in 60 um bands of the spine,
and each band has a tap of its own that ends at the mean height of its gates. Every gate hangs from
its band tap by a BUFx12 of its own, so that each gate can be padded ahead of the gate and the band
tap itself is never padded. The output registers (below) take taps of their own. The tree builder
then builds the leaves below every flop tap, below every gate and for ``hclk``, and the trunks are
left as they are.

The trunks are matched afterwards at SS. A bank's flops stand at its port arrival plus the
partition's own insertion, which is read from the ``max_clock_tree_path`` arc of its slow view.
Each tap's flops and each gate's flops stand at their mean arrival. The latest bank or flop tap at
the start sets the target, and every bank, tap and gate is padded towards it with BUFx12 stages
(about 28 ps each at SS) in up to three rounds. A gate whose own tree is later than the target cannot
be brought forward by padding. The output register taps and gates aim 25 ps below the target.
``reports/4_cts.groups`` lists the arrival of every group after repair at SS and FF.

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
tapped 25 ps ahead of the top's other registers, about 479 ps at the planned insertion, which meets
both readings. Sign-off also requires every register on a port path to lie within 5% of the period
(62.5 ps) of the mean, at every corner, which bounds the advance. An advance of 50 ps put the ingress
ready registers 74 ps below the mean at SS and 65 ps below it at typical, because their tap also
lands early, so the advance was halved. The paths from the return buffers into the output registers
lose those 25 ps of setup.

Link budgets
~~~~~~~~~~~~

The partition's views time its side of each link. The top's constraints hold the top to its own
share. A request link must reach the partition pin within 750 ps of its register's clock edge, and a
result link has 812.5 ps less the 40 ps uncertainty from the partition pin to its return register.
Both bounds are taken without clock latency, since both shares count from the mean arrival of their
level's registers and the trunks line those up.

``hclk`` enters at the south-west corner, next to the register port that it clocks. Its tree is built
by the tree builder alone and is not balanced with the core tree.

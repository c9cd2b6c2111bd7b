Top floorplan
=============

The top level ``boyle_dir`` is an L-shaped block that holds the eight ``dir_bank`` partitions in a
grid of partition-sized slots. A 24 um spine on the west edge holds the ports and the top logic,
12 um channels run east to west below and between the partition rows, and 8 um channels run north
to south between the partition columns. The data array takes the north-east notch. Every size below
follows from the partition's abstract, which the floorplan script reads from the library, so the
outline moves with the partition. The floorplan figures are those of run boyle_dir-r16, with the
partition of run dir_bank-r7 at 77.976 x 172.0 um. Run boyle_dir-r19, the layout of release 1.3, has
the same floorplan and adds the wire plan from placement on (section "Wire plan"). Figures of the
tree and of placement are those of r16 and its routed successor r17 (release 1.2) where a section
says so, and figures after routing are given for r19 where it is named.

.. figure:: images/boyle_dir_floorplan.png
   :width: 320

   The floorplan of runs boyle_dir-r16 and r17, drawn by ``make boyle_dir.pictures`` from the
   floorplan DEF of r17.

Outline
-------

Columns step by one partition width and one vertical channel, starting after the spine. Rows step by
one partition height and one horizontal channel, starting after the south channel. Each step is
rounded down to the site (0.054 um) in x and to the row (0.27 um) in y, so no channel is wider than
its setting.

==================  ===================================  ================================
Item                Rule                                 Value (um)
==================  ===================================  ================================
Column origins      24 + k (W + 8), k = 0 to 3           23.976, 109.944, 195.912, 281.88
Row origins         12 + r (H + 12), r = 0 to 2          11.88, 195.75, 379.62
Die width           last column origin + W               359.856
Die height          last row origin + H                  551.62
Notch               from (third column, second row)      163.944 x 355.87
                    to the north-east corner
==================  ===================================  ================================

The bounding box is 198,504 um2, within the goal of 200,000 um2, and the notch covers 29.4% of it.
Vertical channels are 7.992 um wide and horizontal channels 11.87 um tall before the partitions are
lowered onto the M4 tracks (see Partitions).

The die is a six-point polygon. Rows are cut to the L, so no cell can be placed in the notch, and the
DEF carries the outline that the data array abuts. The global router, the detailed router and the grid
generator see only the bounding box, so the notch also carries a hard placement blockage and an
obstruction on every metal layer. The obstruction stands 0.1 um back from the two notch edges, because
the detailed router marks a pin that touches an obstruction. The outline brings an obstruction of its
own on every layer, right on the notch edges. On the layers of the notch pins it is pulled back 0.1 um
from the edge that those pins end on, on M4 from the west notch edge and on M5 from the south notch
edge, so that the notch pins can end on the edge. Rows stand two rows (0.54 um) back from every edge,
so that the rails and their vias keep clear of the die edge and of those obstructions. A rectangular die
with the notch as a blockage was also possible, but its rows would run into the notch and the outline
would not show the data array's corner.

Spine width
-----------

Every top channel is limited to 12 um, the spine included. The spine is 24 um wide and misses that
limit. The miss is open and stands among the pending items, with the cut-line budget below
(Channels) as its cause.

With the partition of dir_bank-r7 a 12 um spine gives a 359.9 x 551.6 um box with 12 um vertical
channels and a 347.9 x 551.6 um box with 8 um ones. Run boyle_dir-r9 placed
the top in it in five ways, with the top logic allowed into the west ends of the horizontal channels,
into the first vertical channel as well, with banks 0, 4 and 6 turned to face that channel, and with
no placement fence at all. Run boyle_dir-r12 placed it twice more with the banks turned by where the
logic is, once with the links of release 1.0 and once with bank 5 moved to the middle channel. Judged
by the global router with a fifth of every layer held back, every one overflowed. Gcells over
capacity:

=========================================  ======  ======  ======  ========  ==========
Layout                                     Spine   Middle  North   Vertical  Partitions
=========================================  ======  ======  ======  ========  ==========
12 um spine, logic in the channel ends     10,578  271     1,341   0         7,358
and in the first vertical channel          2,751   2,802   0       4,085     7,275
as above, banks 0, 4 and 6 turned          494     2,881   0       5,575     7,304
no fence                                   113     2,865   0       2,997     7,310
no fence, banks turned                     32      3,046   0       6,172     3,137
banks turned by the logic (r12 a)          10,673  0       82      0         9,244
and bank 5 to the middle channel (r12 b)   10,780  0       18      2         9,196
two-beat links (r18)                       10,569  0       7       1         9,390
24 um spine, 8 um vertical channels        347     0       0       0         0
=========================================  ======  ======  ======  ========  ==========

The first five rows are from run boyle_dir-r9, the next two from boyle_dir-r12, the two-beat links
from boyle_dir-r18 (subsection "Narrower links" below), and the last from boyle_dir-r9's layout of
the final outline. Opening M8 and M9 to signals brought one placement within
576 overflowing gcell edges, but the specification puts the top's signals on M1 to M7. The spine
therefore stays at 24 um, and the three vertical channels give up 4 um each to keep the box within
its area goal. Each vertical channel carries the links of one bank over about 30 um, which 8 um holds.

Partitions
----------

Banks 0 to 3 form the south row from west to east. Banks 4 and 6 stand above bank 0 in the west
column, and banks 5 and 7 above bank 1. The partitions are found by their master and placed by
instance name. Every partition port sits in a band at the foot of the partition's own east edge, 2.0
to 30.5 um from its end, and each bank is turned so that this band faces the channel that its links
take to the spine.

The script names that channel for each bank and tries the four orientations. It keeps the one that
brings the mean position of the bank's signal pins nearest the point where the bank's links meet the
top logic. For a bank beside the spine that is the point of its west edge nearest the middle
channel, where the crossbar pins and the logic between them sit, so bank 0 is turned R180 and its
band stands at the top of its west edge. For a bank whose links take a channel it is the slot corner
on the spine side of that channel, the lower-left corner for a channel below the slot and the
upper-left corner for one above it. The pins are read from the abstract, so a new pin band turns the
banks without a change to the script. Release 1.0 turned bank 0 by the corner nearest the spine's
south end, which put its band at y = 13.9 to 42.4 um, 47 to 76 um south of that layout's crossbar
pins, so its 198 wires ran north along the spine through the stretch that the south links and pins
also take.

Every partition pin lies on an M4 track of the partition's own grid, but at the slot heights a turned
partition's pins fall between the top's M4 tracks, where the detailed router cannot reach them. Each
bank is therefore lowered until its pins meet the top's M4 tracks (48 nm pitch), so the banks of one
row differ by a few nanometres. Scripts that need the channels take each row's lowest bottom and
highest top.

========  ======  ===  ===========  ==================  ===========  ======================
Instance  Column  Row  Orientation  Lower left (um)     Links take   Pin band (um)
========  ======  ===  ===========  ==================  ===========  ======================
u_bank0   0       0    R180         23.976, 11.864      spine        west edge, y = 153.3
                                                                     to 181.8
u_bank1   1       0    R180         109.944, 11.864     middle       west edge, y = 153.3
                                                                     to 181.8
u_bank2   2       0    MY           195.912, 11.856     south        west edge, y = 13.9
                                                                     to 42.4
u_bank3   3       0    MY           281.88, 11.856      south        west edge, y = 13.9
                                                                     to 42.4
u_bank4   0       1    MY           23.976, 195.744     spine        west edge, y = 197.8
                                                                     to 226.3
u_bank5   1       1    R180         109.944, 195.704    north        west edge, y = 337.2
                                                                     to 365.7
u_bank6   0       2    MY           23.976, 379.584     spine        west edge, y = 381.6
                                                                     to 410.1
u_bank7   1       2    MY           109.944, 379.584    north        west edge, y = 381.6
                                                                     to 410.1
========  ======  ===  ===========  ==================  ===========  ======================

Banks 1, 2, 3, 5 and 7 reach their channel through the vertical channel on their west side. Each band
sits at the end of the partition that faces its channel, so every link's run in a vertical channel is
about 30 um long and no stretch of a vertical channel carries the links of more than one bank. The
scan wires of banks 1, 5 and 7 may run the length of the first vertical channel to the test pins on
the south edge (Pins).

Channels
--------

The horizontal channels at the foot of each partition row join the vertical channels to the spine.
A bank's links and test wires take 198 tracks: the request link (valid and 91 bits), the result link
(valid and 87 bits), four credit wires, six scan inputs and six scan outputs, the reset and the scan
enable. The clock comes on its own tree. The command to the data array (42 wires) leaves the spine
through the middle channel towards the notch corner.

The track counts are read from the layout's track grids. M2 has seven tracks in each 0.27 um row, so
an 11.87 um channel holds 307 of them. After the power straps and the via blockage 450 of a channel's
738 horizontal tracks are counted as usable, and the same share (61%) of the spine's vertical tracks.
Over the partitions M7 also carries the clock, so no signal route relies on it there, but the spine's
M7 tracks are counted with its M3 and M5. Each vertical channel holds 222 M3, 167 M5 and 125 M7 tracks, and the 24 um
spine 666, 500 and 375 (1,541). Over the partitions only M7 is free, and it runs north to south, so
it carries no crossing wire and the spine carries the top's long vertical wires.

Cut-line budget
~~~~~~~~~~~~~~~

The top logic sits in the spine between the crossbar pins (y = 108.6 to 270.7 um on run
boyle_dir-r16), so every link leaves that stretch through one of three exits: the spine north of the
pins, the spine south of them, and the middle channel. The plan's wires are the links of the banks that each exit serves, with
the 141 recall and register pins on the south edge and the command in the middle channel. Banks 0 and
4 meet the logic directly. The test pins stand on the south edge under bank 1, so the scan wires of
banks 2 and 3 go straight to them along the south channel, and those of the other banks (60) and the
top's 18 test wires leave through the south exit.

==============  ========================  =====  ===========  ===========  ===========  ===========
Exit            Carries                   Wires  Tracks       Plan at      Tracks       Plan at
                                                 (24 um)      24 um        (12 um)      12 um
==============  ========================  =====  ===========  ===========  ===========  ===========
spine, north    banks 5, 6 and 7          594    1,541 (940)  63%          771 (470)    126%
spine, south    banks 2 and 3, pins,      591    1,541 (940)  63%          771 (470)    126%
                test wires
middle channel  bank 1, command           240    738 (450)    53%          738 (450)    53%
==============  ========================  =====  ===========  ===========  ===========  ===========

Tracks in parentheses are the usable share. With bank 0 turned as in release 1.0, its 198 wires also
took the south exit, less its scan wires, which then ran straight to the test pins (765, 81% at 24 um
and 163% at 12 um). The south exit's 591 are the links of
banks 2 and 3 without their scan wires (372), the 141 pins and 78 test wires. At 12 um no split of the
six remote banks over the three exits meets 75% (350 wires) even on the links alone. Two banks an
exit, with bank 5 turned to the middle channel, loads the north exit to 84%, the middle channel to
97% and the south exit to 126%. Nor can the links be narrowed far at full rate. An exit that serves
three banks must carry both request payloads in one cycle (176 wires), and up to two responses, a
long command, an mts beat and a recall from different banks of the three (about 260 wires), which
with credits and scan comes to about 480 wires against 350.

The router sees more than the plan. The placement stage counts, for each exit, the nets whose
vertical guides cross the cut inside the spine, and sorts them into links (which reach a partition
pin through repeaters alone), port nets and the top logic's own nets. The logic's own nets are about
half to four fifths of every cut (49% to 79% in the table below), because the top's cells (3,314 um2
at placement and 4,557 um2 routed on run boyle_dir-r17) fill the spine along most of its length.

========================  ==========================  ==========================  ========
Layout                    North exit (link, port,     South exit (link, port,     Spine
                          logic)                      logic)                      tracks
========================  ==========================  ==========================  ========
r11, 24 um, bank 0 MY     1,056 (277, 246, 533)       863 (155, 71, 637)          1,541
r16, 24 um, bank 0 R180   1,083 (297, 220, 566)       711 (81, 68, 562)           1,541
r12 a, 12 um              779 (188, 138, 453)         599 (32, 181, 386)          771
r12 b, 12 um, bank 5      695 (181, 175, 339)         668 (40, 148, 480)          771
middle
r18, 12 um, two-beat      618 (238, 46, 334)          545 (18, 160, 367)          771
links
========================  ==========================  ==========================  ========

At 24 um each exit runs at 46% to 70% of the spine's tracks (runs boyle_dir-r11 and boyle_dir-r16), and
after routing r17's cuts carry 1,098 and 721 nets. At 12 um the same cuts carry 600 to 780
nets against 771 tracks, and both attempts of run boyle_dir-r12 overflowed about 10,700 gcells of
the spine and 9,200 of the partitions' M7. No change to the links brings each exit to 75% of a 12 um
spine's usable tracks (350 wires) while the logic stays in the spine:

=================================  =================================================  =========
Change                             Effect on the exits                                Taken
=================================  =================================================  =========
turn the banks by the logic        bank 0 leaves the south exit (198 wires; 152       yes
                                   fewer crossings at placement on run boyle_dir-r16
                                   than on boyle_dir-r11)
share the request link             two 88-bit payloads and the 80 bits of LTIME,      no
                                   MTIME and LEASE run once, with 4 wires a bank:
                                   268 against 276 at a three-bank exit, 264
                                   against 184 at a two-bank exit
distribute the response select     the heads merge on five buses (two response        no
                                   slots, long command, mts, recall: about 260
                                   wires) plus about 15 grant and class wires a
                                   bank, against 88 a bank; the pop into a head
                                   beside its link missed the cycle by 200 ps
                                   (Spine placement)
recall select and register port    the recall select reads all eight heads and        no
at the south end                   stays beside the return select; the register
                                   port's core-side interface (71 wires) saves 15
                                   of the 86 pins' wires
concatenate partition chains       up to 12 wires a bank, and the interface's 56      no
                                   chains would change
plan the link repeaters            removes no wire from a cut; M8 and M9 are not      no
                                   open to the top's signals
move per-bank logic into the       takes about 2,800 of the top's 4,643 flops out     no
partition                          of the spine, keeps about 200 link wires a bank,
                                   changes the partition's ports and needs its
                                   sign-off again
=================================  =================================================  =========

Narrower links
~~~~~~~~~~~~~~

A third layout with a 12 um spine changes the links instead of the floorplan. A bank takes at most one
request every two cycles and makes at most one lookup every two cycles, so each link can carry a
request or a response in two beats on about half the wires, and each bank can end two scan chains
instead of six. The plan for that layout:

=========================  ===========  ===========  ==============================================
Bank wires                 Release 1.1  Narrower     Change
=========================  ===========  ===========  ==============================================
request link               92           47           two beats a request, one an update beat
result link                88           46           two beats a response, one a fill, accept,
                                                     recall, parity or ``mts`` beat
credits                    4            4
scan inputs and outputs    12           4            two chains a bank
reset and scan enable      2            2
total                      198          103
=========================  ===========  ===========  ==============================================

Both links must stay latency neutral, because the hit is answered exactly 7 edges after acceptance
(Pipeline). A request's first beat carries what the read cycle needs (kind, op, set and tag) and its
second beat the times that the update cycle needs. A response's first beat carries what the beat
decision reads and its second beat the rest of the times, which join the response as it enters the
output register.

With bank 2 turned like bank 1, so that its links also take the middle channel, the exits carry:

==============  ========================  =====  ===========  ===========
Exit            Carries                   Wires  Tracks       Plan at
                                                 (12 um)      12 um
==============  ========================  =====  ===========  ===========
spine, north    banks 5, 6 and 7          309    771 (470)    66%
spine, south    bank 3, pins, test wires  278    771 (470)    59%
middle channel  banks 1 and 2, command    248    738 (450)    55%
==============  ========================  =====  ===========  ===========

The south exit's 278 are the links of bank 3 without its scan wires (99), the 141 pins and 38 test
wires (the scan wires of banks 0, 4, 5, 6 and 7 and the top's 18). With bank 2 on the south channel
as in release 1.1, the south exit carries 377 wires (80%) and the middle channel 145 (32%).

The links then fit. The logic's own nets are the open term. The top's synthesized area on the
release 1.1 RTL is 2,394 um2, of which the return buffers hold 583 um2 (1,984 flops) and the dispatch
with its link registers 240 um2 (817 flops). The narrower links keep each bank's head in the top,
because the beat decision reads all eight heads in one cycle, and drop the two backing entries and
half of each link register. That takes about 500 um2 out, a fifth of the top. Scaled by the release
layout's growth from synthesis to placement (2,394 to 3,314 um2), the logic then needs about 2,600
um2 at placement, while the 12 um spine holds about 1,880 um2 of rows between the crossbar pins. At
the spine's placement density of about 54% the logic therefore spans about 420 um of the 551 um
spine, so its own nets still cross both exits. The placement of the third layout decides whether
they fit beside the links.

Run boyle_dir-r18 built this plan and judged it at placement. The review of the plan (rows N1 to N10
of the review table) showed that less storage leaves the spine than planned. The result link has no
ready, so the top must hold every result that a bank has credit for, and with a five-cycle credit
round trip each bank keeps a backing entry beside its head. The second request beat needs a register
at the top too. The top's synthesized area fell from 2,394 to 2,166 um2 only (9.5%), and at placement
its 2,891 um2 of logic filled 50% of the spine's rows from end to end. The exits then carried 618 and
545 nets (the logic's own 334 and 367) against about 470 usable tracks, and 10,569 spine gcells and
9,390 partition gcells were over capacity, as many as on run boyle_dir-r12. The return buffers of
banks 1 to 4 were placed 190 to 230 um north of where their links arrive, so the narrower links run
further along the spine than the plan counted. The spine therefore stays at 24 um with the links of
release 1.1.

Horizontal channels
~~~~~~~~~~~~~~~~~~~

Crossings are the nets that cross the middle of the west column in each channel, after placement and
after routing, from run boyle_dir-r19.

=====================  ===  ===  ===  =====  ========================  =====  =========  =======  ====
Channel                M2   M4   M6   Total  Carries                   Wires  Placement  Routing  Use
=====================  ===  ===  ===  =====  ========================  =====  =========  =======  ====
south (y = 0)          307  247  185  739    banks 2 and 3             396    318        318      71%
middle (y = 184)       307  246  185  738    bank 1, command           240    248        247      55%
north (y = 368)        307  246  185  738    banks 5 and 7             396    434        432      96%
=====================  ===  ===  ===  =====  ========================  =====  =========  =======  ====

Use is the routed crossings against the 450 usable tracks. The placement and routing stages each
report, for every part of the die, the gcells over the router's adjusted capacity. On run
boyle_dir-r19 the spine has 319 after placement (worst 150%) and 421 after routing (worst 138%),
against 913 and 1,547 on release 1.2 (run boyle_dir-r17), and the channels have 20 after placement
and one after routing. Detailed routing leaves no marker. The north channel's crossings rose from 371
to 432 and the middle channel's fell from 322 to 247. Which nets moved was not traced.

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

The notch pins, the recall and register pins and the clock pins are put on tracks by the script, and
the rest go to regions of their edge. Positions are those of run boyle_dir-r16.

==========================================  ==============  =====  ===============================
Pins                                        Edge            Layer  Position (um)
==========================================  ==============  =====  ===============================
``hclk``                                    west            M6     y = 6.03, south channel
``core_clk``                                west            M6     y = 103.70 (see Clock)
``xrq0_*``, ``xrq1_*``                      west            M4     y = 108.6 to 183.5
``core_rst_n``                              west            M4     y = 183.9
``xrs0_*``, ``xrs1_*``                      west            M4     y = 195.8 to 270.7
``orc_*``, ``slice_id``, ``hresetn``,       south           M5     x = 1.0 to 21.2, 0.144 apart
``ahb_*``
``scan_en``, ``test_mode``, ``scan_*``      south           M5     x = 100.2 to 175.8
``dac_valid``, ``dac_ready``,               notch west      M4     y = 197.8 to 217.9, 0.96 apart
``dac_data[19:0]``
``dac_data[39:20]``                         notch south     M5     x = 197.9 to 216.2, 0.96 apart
==========================================  ==============  =====  ===============================

The crossbar pins stand on either side of the middle channel, requests below and responses above,
so the spine logic between them sits halfway between the north and south links. Each channel's bus
is kept in bit order. Pins placed in a region of their edge stand at least 0.384 um apart. The 141 recall and register
pins stand three M5 tracks apart where the spine meets the south edge, so their wires go straight up
the spine and never take the south channel, which the links of banks 2 and 3 fill.

The notch pins start 2 um from the notch corner, where the command register sits. They are 0.3 um
long and end on the notch edge, where the data array's pins abut them. A longer south pin under an M7
strap would meet the strap's via stack on the last rail. Against the outline's own obstruction the
router marked each notch pin twice, with a short and an end-of-line spacing (84 markers in a route of
this floorplan with that obstruction left in place), so it is pulled back on M4 and M5 (see Outline). Run boyle_dir-r17 routes with
no marker. In the release 1.0 layout (run boyle_dir-r11) the pins ended 0.1 um short of the edge, and
the notch routing trial showed that the data array could reach them only through the top's
obstruction (Integration, section "Notch routing trial").

Routing
-------

Signal wires use M2 to M7 and clock wires M5 to M7. The global router holds back a fifth of the
tracks of each layer for pin access, where the partition holds back a quarter, because the top's rows
are only about a seventh full (13.6% on run boyle_dir-r19, 16.2% on r17) and the spine's through
wires need the rest. The routed layout of run boyle_dir-r19 has no router marker.

.. figure:: images/boyle_dir_routed.png
   :width: 320

   The final layout of run boyle_dir-r22, drawn by ``make build/boyle_dir/boyle_dir_routed.png`` at
   commit 2f1240c from its final DEF without M8 and M9.

Wire plan
---------

The top's long nets are the bank links, the command to the data array, the recall and register
ports on the south edge and the scan wires. On the release 1.2 layout (run boyle_dir-r17) a request
link ran up to 336 um from its register to the partition pin and a result link up to 553 um, with
half of both classes over 117 and 159 um, and the command reached 473 um along the middle channel
(run boyle_dir-r19, section "Cause"). Placement and repair estimated all of them with the platform's
one averaged signal RC, and repair then buffered them net by net. The plan gives the links a route,
layers and repeaters of a derived size and spacing. Repair finishes what the plan leaves.

Routes and layers
~~~~~~~~~~~~~~~~~

A link runs from its register in the spine up or down the spine to its bank's channel, along the
channel and up the vertical channel to the pin band (Partitions). The far bank of each channel
(banks 3 and 7) and bank 1 keep their links on M4 to M7, off M2 and M3, whose wires have 1.5 to 2
times the resistance (``runs/boyle_dir-r17.layer_rc``). The near banks (2 and 5) and the banks
against the spine (0, 4 and 6) may use every signal layer, so that each channel keeps M2 for them.

=========  ===========  ==================================  ===========  ====================
Banks      Channel      Route                               Layers       Longest link (um)
=========  ===========  ==================================  ===========  ====================
3          south        spine south, south channel          M4 to M7     578
2          south        spine south, south channel          M2 to M7     416
7          north        spine north, north channel          M4 to M7     265
5          north        spine north, north channel          M2 to M7     336
1          middle       spine, middle channel               M4 to M7     292
0, 4, 6    none         spine, then east to the pin band    M2 to M7     86, 165, 176
=========  ===========  ==================================  ===========  ====================

Lengths are those of the planned routes on run boyle_dir-r19. Two stricter splits were tried first
(run boyle_dir-r19, trials c and d). With the far banks on M6 and M7 and the near ones on M4 and M5,
a bank's 178 links and 12 scan wires had to rise through the 8 um vertical channel at its pin band on
one vertical layer (167 M5 or 125 M7 tracks). The route's third pass had 82,816 violations, and of
the 16,666 that its report kept, 14,391 were shorts and 10,799 lay on M7, most at the pin bands. With every link on M4 to M7 the route was clean, but the two banks of
the south and north channels shared 431 M4 and M6 tracks, and the links detoured. On that layout the
planned stages carried 34 to 40 fF for 140 um and reached 220 to 280 ps at their next repeater, and
the links' wires had 30% to 50% more capacitance per micron than on release 1.2, because they ran
packed beside each other (``runs/boyle_dir-r19d.layer_rc``, the flow's extraction of trial d).

Repeaters
~~~~~~~~~

The plan holds the links to a slew of 150 ps at SS, an eighth of the cycle and under half of the
cells' 320 ps limit, so that each stage stays inside the characterized tables and a link's edges
leave room for noise from neighbouring wires. Design repair keeps 10% of a limit in hand, so the
stages aim at 135 ps. A stage is a repeater driving its wire and the next repeater's input. Its delay
and output slew come from the SS Liberty tables at the load of the wire and the next input, the wire
adds its Elmore delay, and the slew at the next input is the root sum of squares of the output slew
and ln 9 times the wire's delay, repeated until the input slew settles. The wire values are those
of the packed links of trial d, the medians over nets that run 90% on one layer
(``scripts/layer_rc.py``). Those medians include the pins' load, which the stage counts again, so
they err on the slow side. The platform's averaged estimate, which placement used for every net
before the plan, is shown for comparison. The table is written by ``make wire_plan.table``.

.. include:: wire_plan_stages.rst

The plan takes BUFx4f in LVT. On M4 to M7 it reaches 145 um on the middle pair and 170 um on the
upper one, so the links held to those layers take 150 um. Links that may use M2 and M3 take 125 um,
the reach on the platform's averaged wire, just under that on M2 and M3. BUFx4f reaches about as far
as BUFx6f for 20% less area and as far as its SLVT copy for a small share of its leakage, and it is
faster per micron than BUFx4 (0.67 against 0.78 ps/um on the upper pair) for 14% more area. At 0.9
ps/um a 578 um link takes about 520 ps in its repeaters and wire, inside the 750 ps that the request
link's bound leaves from the register's edge and the 772.5 ps of the result link (Link budgets).

The plan covers every link net with one load in the top: the request and result buses, their valid
bits, the four credit wires and the bank's reset. A net of length L along its planned route gets no
repeater if L is at most 35 um, the reach of an RVT inverter of size 1 at 135 ps on packed M4 and
M5, the smallest cell that drives a link. A longer net gets n = ceil(L / s) repeaters for its bank's
spacing s, the first at the driver, so that the driver's own cell (often such an inverter after an
SDFH's inverted output) drives no long wire, and the rest at equal steps of L / n along the route. A
151 um link on M4 to M7 thus gets two repeaters 75 um apart, and the 578 um link four, 145 um apart.
The repeaters are placed after timing-driven placement, in the spine on the vertical runs and in
the channels on the rest, before design repair, and are kept from later resizing and removal. Link
nets with several loads in the top are left to repair, as are the scan wires, the command to the
data array and the recall and register nets.

The layers are given to the link nets before timing-driven placement. The router keeps them for
every net that later buffers split from a link, and its estimates of those nets take the RC of their
layers. On the release placement a 101 um link's estimated wire delay fell from 13.9 to 8.0 ps when
its net was given M6 and M7. All other nets are estimated with the platform's averaged signal RC.

What repair finishes
~~~~~~~~~~~~~~~~~~~~

Design repair at placement and routing, and again on the extracted layout in the repair round, keeps
the cells' own limits with 10% in hand. In the repair round the planned links are then held to the
plan's 150 ps while every other net is held from buffering, so that repair mends the links alone. It
may size the plan's repeaters up or add LVT buffers from BUFx4f to BUFx12f, since the small RVT
buffers that it picks by itself cost a link about 100 ps each (run boyle_dir-r19, trial f). The
links aim at 120 ps there, a fifth under the plan's slew, because sign-off's extraction read a few
repeater inputs up to 53 ps slower than the flow's own (median 0, trial h). Repair buffers what still breaks a limit elsewhere: the scan enable tree, the
command, the recall and register nets, and nets that routing lengthened. Timing repair sizes and
buffers for setup and hold as before.

The router's own repair also sharpens every net that runs into or over a hardened block to edges of
about 70 ps, against noise from neighbouring wires. No sign-off check asks for it, and on release 1.2
it buffered 9,289 nets with 9,716 buffers, of which only 18 nets had a slew over 200 ps and 128 over
150 ps without them by placement estimate (run boyle_dir-r19, section "Cause"). The plan turns it
off and holds the links to 150 ps instead, which ``make checks.wire_plan`` checks on sign-off's SS
extraction. The other nets keep the cells' 320 ps limit. Holding every top net to 150 ps in the
repair round was tried and buffered 2,877 nets (trial e), most of them short nets of the top logic
whose extracted slew lay between 135 and 200 ps. The check also counts the top's load pins over 150
ps without judging them. The stage model takes quiet neighbours. A link bus switches on one edge on
adjacent tracks, and a stage reaches 150 ps with 14% more capacitance than the model's, which
opposite switching on both sides can exceed. Sign-off has no crosstalk analysis, so that margin and
the slower edges of the other nets are not checked (Checks).

The partition's timing views take the slew at each input pin, and flat timing over both levels
times the partition's inputs with the slews that the links deliver.

Cut-line figures
~~~~~~~~~~~~~~~~

The plan adds no wire to any cut, and it leaves the placed top as large as before. The cells that the
router's edge rule added came in routing, so run boyle_dir-r19 places 3,323 um2 of cells against
3,314 um2 on release 1.2, and its exits carry 1,026 nets north and 728 south at placement against
1,083 and 711. Its repeaters stand in the spine only on the vertical runs. At a 12 um spine the
north exit's links alone (banks 5, 6 and 7, about 540 wires) exceed its 437 M5 and M7 tracks, so the
far banks' layers would have to open M3 there, and the exits stay over their usable tracks as worked
out in Channels. The plan does not change the spine's miss of the channel limit.

Power grid
----------

The standard cells in the spine and the channels take M1 and M2 rails. Straps run on M7, M8 and M9,
and the M9 straps are the block's supply pins. Every partition brings VDD and VSS out on M6 straps,
which the M7 straps cross and join by vias. Positions are strap centres.

=====  ==========  =========  ==========  ==================================================
Layer  Direction   Width      Pitch       Placement
=====  ==========  =========  ==========  ==================================================
M1/M2  horizontal  0.018      0.54        rails on every row
M7     vertical    0.544      21.492      VSS at x = 17.724 and every pitch after it, VDD
                                          5 um east of each
M7     vertical    0.288      one strap   VDD at x = 2.04, VSS at x = 5.54 and VDD at
                                          x = 9.54, in the spine
M8     horizontal  2.0        8.0         VSS at y = 2.54, VDD 4 um north of it
M9     vertical    2.0        8.0         VSS at x = 2.54, VDD 4 um east of it
=====  ==========  =========  ==========  ==================================================

The M7 pitch is a quarter of the column pitch (W + 8 um = 85.968 um), so sixteen pairs stand across
the die. One lands in the spine (x = 17.7 and 22.7 um) and one in each vertical channel (1.74 and
6.74 um east of its west edge), where they feed the rails of the channel, and three cross each
partition column. The spine's rails reach 17 um west of its strap pair, and the rails west of it
dropped most at the west edge (run boyle_dir-r10), so one more strap of each net stands between.
Those left the westmost 6 um of the spine's cells 9 um of rail from VDD, where the drop peaked again
(run boyle_dir-r14), so a third strap, of VDD, stands 1.5 um from the west edge. They are 0.288 um
wide and stand clear of the pins, because the spine is short of vertical tracks there, and a pair of
the full 0.544 um at x = 3.3 and 8.3 um failed global routing (run boyle_dir-r8). Rails reach M7
through via stacks. The grid generator packs M6 to M7 cuts 34 nm apart where the rules want 45 nm,
so the cut pitch is given for the rail stacks and for the joins to the partitions (0.34 x 0.08 um).
The M8 to M9 cuts stand at 0.114 um, because the default pitch breaks the stream's wire check. Every
layer is obstructed in the notch, so no strap enters it.

The block is fed from supply bumps on a 40 um checkerboard of 16 um pads, the first centred at
(20, 20) um, VDD where the bump's row and column numbers add up to an even number. Every pad that fits
inside the die stands, except those that would reach into the notch, which leaves 90. The M9 pitch of
8 um puts two straps of each net under every pad, and each bump feeds its own net's straps at three
points, at its centre and 5 um to either side, 270 points a net. The feed points are generated from
the grid into the sign-off configuration's power sources. On run boyle_dir-r10 the map stopped a
whole pitch short of the narrower die, so the east column of bank 3 had no bump.

Sign-off judges the static drop at SS. The top's share is 2% of 0.63 V (12.6 mV), with 1% (6.3 mV)
left to the partition, at 4 mW for each of the 32 SRAMs. The final stage runs its own static analysis
at SS with the bumps held at 0.63 V and the same feed points as sources, and writes the voltage of
every supply pin. Its figure is the flow's estimate and not the judged one. On run boyle_dir-r22 it
reads 2.55% on VDD and 3.44% on VSS against sign-off's 1.57% and 1.53%, and on run boyle_dir-r20 it
rose where sign-off's fell when M8 and M9 were widened, so it does not rank grids either.

M8 and M9 carry every partition's current from the bumps, so both take straps of 2.0 um, the widest
that the layers allow. In layout trials of the top alone (run boyle_dir-r20), with sign-off's
analysis at SS and each partition taken at 29.2 mW, 1.6 um straps (M8 on a 10 um pitch) dropped
16.0 mV (2.54%) on VSS at the spine's clock gates. One more narrow M7 strap of each net in the spine
overflowed the router in the spine's north half, so it is not used. The clock tree's trunk buffers
keep 11 sites of placement padding on either side (``flow/boyle_dir/4_cts.tcl``). Without it the
nine padding stages of one dispatch clock gate stood abutting in one row of the spine, and sign-off
read 13.5 mV (2.14%) on VSS there (run boyle_dir-r21). In sign-off of run boyle_dir-r22 the top drops
9.89 mV (1.57%) on VDD and 9.65 mV (1.53%) on VSS, both inside partitions (``u_bank2`` and
``u_bank3``).

Clock
-----

Each bank's clock trunk runs along the middle of the spine to the bank's channel, east along the
channel and along the vertical channel to the partition's clock port. The floorplan puts ``core_clk``
on the west edge at the height that makes the longest of these routes shortest, which is y = 103.68
um with 402.8 um to the farthest port. A root stage there drives one trunk for each partition and
each spine tap. Each trunk takes one stage for every 80 um of its own route, at least one, with the
first stage beside the root so that the root drives short wires only. Every trunk stage and the root
are SLVT BUFx16f, which carry the clock at about 0.4 ps/um at SS, where RVT BUFx12 every 130 um took
0.7 ps/um. On run boyle_dir-r16 the bank trunks take one (bank 0) to five stages (banks 3, 5
and 7).

Top flops take the tap of the nearest horizontal channel, which ends at the spine's junction with
that channel, so most of their path is the trunk that also feeds the banks. The output registers
(below) take taps of their own.

A clock gate whose registers spread along the spine drove a deep tree of its own, which arrived up
to 90 ps after the rest of the top. Each gate therefore stands at the mean position of its registers,
and its registers are cut into stretches of 60 um along the spine. Every stretch after the first
takes a copy of the gate beside it, with the same clock, enable and test enable, and a stretch of
fewer than 12 registers joins its neighbour. A gate and its copies take their test enable from the
nearest branch of the ``scan_en`` tree of the same polarity. Gates are then grouped in 60 um bands of
the spine, and each band has a tap of its own that ends at the mean height of its gates. Every gate
hangs from its band tap by a stage of its own, so that each gate can be padded ahead of the gate and
the band tap itself is never padded. On run boyle_dir-r16, 26 gates were split into 27 copies, and 67
gates hang from 8 band taps.

The tree builder then builds the leaves below every flop tap, below every gate and for ``hclk``, with
SLVT BUFx8, BUFx12 and BUFx16f, and the trunks are left as they are.

Every group is then matched at SS, gated or not. A bank's flops stand at its port arrival plus the
partition's own insertion, which is read from the ``max_clock_tree_path`` arc of its slow view
(201.66 ps for dir_bank-r7). Each tap's flops and each gate's flops stand at their mean arrival. The
latest group at the start sets the target, and every other group is padded towards it with
BUFx16f stages, counted at 15 ps each, in up to three rounds. On run boyle_dir-r16 the target was set by
``u_bank5`` at 400.7 ps, so no gate set it, and one round was enough. The tree stage reports the
arrival of every group after repair at SS and FF. On that run the banks stand at 398.4 to 415.7 ps and
the channel taps at 411.6 to 417.7 ps at SS, with placement parasitics.

Over both levels the flat timing check (run boyle_dir-r19 with dir_bank-r7) reads an insertion of
449.4 ps derated at SS, against the limit of 595 ps, and a skew of 67.0 ps (361.1 to 428.0 ps), against
100 ps. At FF they are 307.1 ps and 50.4 ps (242.1 to 292.5 ps). The latest sink is a head register of
return buffer 5 at SS and a recall-buffer flop of bank 3 at FF. Release 1.2 (run boyle_dir-r17) read
460.6 and 310.2 ps of insertion and 68.2 and 44.2 ps of skew.

Hold margin
~~~~~~~~~~~

Hold repair aims at 13 ps on the flow's parasitics, in the tree, routing and repair-round stages.
It may use the kit's delay cells (HB1xp67 to HB4xp67), which the platform's list of barred cells keeps
from every other step. One of them holds a path as long as several buffers, and the top's hold
buffers fell from 1,436 to 664 with them (run boyle_dir-r19, trials g and h).

Sign-off extracts the layout again and reads less. At the 50 endpoints with the least hold slack at
FF in sign-off's table, the flow read -0.7 to 10.1 ps more on the release 1.3 layout (run
boyle_dir-r19; median 0.6 ps, 90% within 1.8 ps), 0 to 7.0 ps more on trial f of that run, and 0 to
5.1 ps more on release 1.2. The largest gap falls on a scan input (``u_slice_time.reported_mts[6]``)
that the flow reads at +20.9 ps and sign-off at +10.9 ps, the worst hold at FF of the top, and the
endpoints near the margin have gaps of 1.8 ps or less. The margin stays at 13 ps. That is release
1.2's sign-off hold at FF (10.5 ps) plus the 90th percentile gap, rounded up, and 3 ps more than the
5 ps to keep at sign-off plus the largest gap of release 1.2 (5.1 ps). A margin that also covered the
largest gap would pad every endpoint near 13 ps for one that the flow already reads 8 ps above it.
``make checks.hold_gap`` measures the gaps after each sign-off run.

Output registers
~~~~~~~~~~~~~~~~

The registers that drive an output port, directly or through the reset AND, are found by tracing
each port back. When such a register sits behind a clock gate, the gate moves with it. On run
boyle_dir-r16 five registers and gates are tapped early: the gates of the two response heads and the
registers without a gate, which share an early tap of their own.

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

Counted from the mean arrival every budget holds with a wide margin. Counted from the clock port, as
in the specification's derivation, the response outputs need L <= 1,210 - 625 - 95 = 490 ps. The
output registers are therefore padded to 25 ps below the target of the other groups. On run
boyle_dir-r16 the response heads' gates stand at 382.9 to 390.0 ps at SS after repair, with placement
parasitics, 11 to 18 ps below the target of 400.7 ps. The early tap of the other registers stands
at 401.2 ps, on the target rather than below it: the 18 stages that padded it from 110.2 ps, counted
at 15 ps each, gave 21 ps more than counted, and the rounds only add stages. The port
budgets, which count from the mean, hold all the same (sign-off of boyle_dir-r17, ``slack`` and
``clocks``), and the advance is not taken on that tap. This is listed in Integration, section "Not
checked".
Sign-off also requires every register on a port path to lie within 5% of the period (62.5 ps) of the
mean, at every corner, which bounds the advance. An advance of 50 ps put the ingress ready registers
74 ps below the mean at SS (run boyle_dir-r7), so the advance was halved. The paths from the return
buffers into the output registers lose those 25 ps of setup.

Link budgets
~~~~~~~~~~~~

The partition's views time its side of each link, and the top's constraints hold the top to its own
share, as derived in Partition port budgets. Both bounds are taken without clock latency, since both
shares count from the mean arrival of their level's registers and the trunks line those up.

``hclk`` enters at the south-west corner, next to the register port that it clocks. Its tree is built
by the tree builder alone and is not balanced with the core tree. On run boyle_dir-r17 its flops see
the clock 71 to 73 ps after the port at SS (flat timing).

ECO 1
-----

ECO 1 (Specification, section "ECO stages") is made on the routed and filled top of release 1.3, run
boyle_dir-r19, with the partitions, the outline, the pins, the power grid and the clock tree's cells
left as they are. The stage is a script on the routed database. ECO 1 and ECO 2 stay in ``eco/``,
outside make and CI, and are run at commit 76ad1e2 (release 1.6), where make rebuilds the release's
database first. The shipped top is built from the RTL, which carries both changes.

Netlist
~~~~~~~

The patched RTL is synthesized with the release's script and constraints, and builds its operators
in the forms that the release's synthesis chose, which that synthesis writes when it is run again
and must then give the release's netlist unchanged. Without them the change of ``slice_time`` moved
synthesis to another build of the whole top, and the RECALL_COUNT counter became a ripple chain
that missed setup by 891.9 ps after the ECO's repair.

A register is changed when its input cone in the new netlist differs from the cone of the register
of the same name in the release netlist, or when the release has no register of that name. Each
changed register's input cone is walked from its D pin back to register outputs, ports and tie
cells, which are matched by name. A net of the cone whose simulated values equal those of a
release net, or their complement, in every round of the search is taken from the released logic
and ends the walk there. Its released driver is looked up by cell name, and a complement gets a new
inverter. The release's flow rewires inverters and buffers, and some that keep their names drive the
other polarity, so such a cell is taken only while its input still carries the source that it had in
synthesis. Where the cell is gone or fails that test, the net's own cone is copied instead. Only
nets that take both values in at least 256 of the 131,072 lanes of every biased round may match,
and the equivalence proofs of the final netlist are the check of every match. Gates of the old
cones that then drive nothing are removed, and a released gate that now drives new logic stays.

The change reaches the 34 new registers (``recall_seen``, the 32 count bits and ``write_loaded``),
the 32 bits of ``response_data`` behind the read multiplexer, the decode of the register port (its
state, ``hreadyout``, ``hresp``, ``request_index`` and ``request_write``), and the 32 bits of
``mtime`` with ``mtime_send``. The cone search leaves 104 new gates behind ``mtime`` and ``mtime_send``, 66 of
them the choice of the new value for each bit, where a copy of the whole cone takes 709. Copies of
released inverters that fail the test above come on top.
Equivalence of the final netlist with the new netlist is proved by sign-off and by the equivalence
tool.

Placement
~~~~~~~~~

The register file stands in the spine beside the clock root (mean at x = 6.5, y = 98.6 um, the
clock port at y = 103.7 um), and the register port at its south end. Fill is removed, every cell of
the release is locked, and each new cell starts at the mean of the pins it connects to. A new gate
that drives a changed register's D pin takes the place of the released gate that drove it, beside
the register. The other new cells are then moved, in 30 passes, to the mean of their nets'
centres, each net weighed by one over its other pins, so that a chain of new gates (a counter's
carry) draws together and a select line to a whole word does not pull each bit's gate away from its
flop. The cells are legalized into the nearest free sites. Fill is then inserted again. The new cells draw a few
hundred microwatts at most, beside the worst VSS drop of release 1.3 at a bank trunk's first stage,
so both rails and the worst instance are reported after the change.

Clock and scan
~~~~~~~~~~~~~~

Each new register joins the leaf net of the core tree whose buffer is nearest, with at most four new
sinks on a leaf, and no clock buffer is added or moved. The new registers are swapped to scan flops
like the others, take ``scan_en`` from the nearest net of its tree, and are stitched into the core
chain that holds the register file's counters, between two flops that already follow each other,
in the order of a nearest-neighbour walk. That chain grows by 34 flops, and the shift test runs on
the new netlist.

Routing and repair
~~~~~~~~~~~~~~~~~~

The nets whose pins changed lose their wires and are routed again by an incremental global route
and a detailed route. Setup and hold are then repaired on the new and changed nets only, every other
net and cell being held. Hold repair keeps the release's margin of 13 ps. Setup repair aims at 70 ps
on the new paths: 47.6 ps, by which the release's worst path passed sign-off, and 17 ps more, by
which sign-off read the MTIME paths of a first build below this stage (2.7 ps lost in routing and
14 ps to sign-off's extraction), so that the change does not become the top's worst path.

New wires beside released nets add coupling, and on a first build sign-off's hold at FF fell from
+10.9 ps to +7.8 ps on a released scan hop (``reported_mts[6]``), whose capture clock arrived 3 ps
later. The stage therefore times the release's hold at FF on the release's own extraction before
the change, and again on the first extraction after it. Every released endpoint under 25 ps that
lost 0.3 ps or more gets a delay cell (HB1xp67) at its pin, where its setup at SS leaves at least
100 ps. Setup is not kept in the same way, since that would resize released cells.

The link pin that the release's wire-plan check found over 150 ps (``rebuffer5600/A``, bank 3) is
mended in the same round, by routing its net again on the link's planned layers. Wires on M8 and
M9 carry only the power grid and are kept.

.. figure:: images/boyle_dir_eco_cells.png
   :width: 300

   The spine beside the clock root on run boyle_dir-eco1 (x 0 to 40 um, y 40 to 140 um), with the
   cells of ECO 1 highlighted, drawn by ``make eco.pictures``.

ECO 2
-----

ECO 2 (Specification, section "ECO stages") is made on the final top of ECO 1, run boyle_dir-eco1,
by the method of ECO 1 and the same procedures (``eco/edit.tcl``), and at commit 76ad1e2 make
rebuilds the release and ECO 1 first. Its own stage is ``eco/eco2/register_port.tcl``.

The twice-patched RTL is synthesized in the release's forms, and its registers are compared with
those of ECO 1's synthesis. The change reaches 74 registers of the register port (the state,
``hreadyout``, ``hresp``, ``request``, the 32 bits of ``ahb_hrdata``, ``request_index``,
``request_write`` and the 32 bits of ``request_wdata``) and adds four. Their cones are copied whole,
279 gates, because ECO 1's database keeps the release's cell names, which ECO 1's synthesis does not
share, so a released net cannot be found by its driver's name. The port runs on ``hclk`` at 200 MHz,
whose paths have nanoseconds to spare, so reusing released logic would gain nothing there.

The register port stands at the south end of the spine, above the AHB-Lite pins (x 8.8 to 21.2 um on
the south edge), and the new cells are placed near their pins with every cell of ECO 1 locked, as in
ECO 1. The four new flops join the two nearest ungated leaves of the ``hclk`` tree, two on each. The
synchronizer's first stage stays a plain flop and off the chains, as the scan swap leaves every
synchronizer first stage, and the other three are stitched into an ``hclk`` chain of the register
port. Routing, repair and the comparison of hold at FF against ECO 1's own extraction are those of
ECO 1, with the same 70 ps setup margin on the new paths.

.. figure:: images/boyle_dir_eco2_cells.png
   :width: 300

   The south end of the spine on run boyle_dir-eco2 (x 0 to 70 um, y 0 to 100 um), with the cells of
   ECO 2 highlighted and the AHB-Lite pins at the bottom edge, drawn by ``make eco2.pictures``.

900 MHz grade
-------------

The top of the 900 MHz grade (Specification, section "900 MHz grade") has the floorplan of this
document. Its outline, spine, channels, partition places and orientations, pins, power grid, wire
plan and clock tree come from the 800 MHz top settings, on the partition of run dir_bank_900-r2. The
floorplan check finds the eight partitions at their planned places and the 395 west, 42 notch and
255 south pins on their edges, and fails only on the 24 um spine, as on the 800 MHz top. The grade's
top is one build of the RTL from synthesis at 1.111 ns to GDS, not an edit of a routed database, so
neither ECO's procedures are used. The figures are those of run boyle_dir_900-r8, on the
partition of run dir_bank_900-r3, with the result link bounded at 682.15 ps (Partition port budgets,
section "900 MHz grade").

Grade settings
~~~~~~~~~~~~~~

The grade's top settings (``grade900/boyle_dir.tcl``) change three things.

* The output registers and their clock gates are tapped at the mean arrival, not 25 ps ahead of it.
  The crossbar's ready reaches the response heads' clock gates with 680 ps of the 1,111 ps cycle
  gone, and the earlier tap left that path 7 ps short after the routed repair (run
  boyle_dir_900-r5), while the grade's
  output paths keep over 100 ps.
* Each response head's clock gate takes its own copy of the AO21 that forms the head-free term,
  fed by the same nets and placed at the mean position of the gate's registers
  (``flow/boyle_dir/3_place.tcl``). The shared gate stands beside the queue's state flops, 176 um
  from the ready pin, and the path up the spine and back missed the gating check by 17.6 ps in the
  flow's final stage (run boyle_dir_900-r6).
* The routed repair round runs a procedure ``repair_ports``. Setup repair in the later stages can
  move loads of a static input from its port buffer onto the port's own net, which sign-off's port
  check fails, so the round inserts a BUFx2 (RVT) on every input port whose net reaches a cell other
  than a buffer, an inverter or a delay cell. On run boyle_dir_900-r8 it inserted none. The round
  also gives the output ports (``xrq*_ready``, ``xrs*``, ``dac_*`` and ``orc_*``) a minimum output
  delay of -15 ps from the mean arrival for its hold repair, on top of the 13 ps margin. Flat timing
  counts the budgets from the mean arrival of every flop of both levels, which lies about 17 ps
  after the top's own at FF (run boyle_dir_900-r2).

Stages
~~~~~~

Setup is taken at SS and hold at FF, with the flow's estimates up to the repair round and its
extraction at the final stage.

.. figure:: images/boyle_dir_900_routed.png
   :width: 320

   The final layout of run boyle_dir_900-r8 without M8 and M9, drawn by ``make GRADE=900
   build/boyle_dir_900/boyle_dir_routed.png`` at commit 2f1240c from its final DEF.

==============  ========  =========  =========  =======  ==============
Stage           WNS (ps)  TNS (ps)   Hold (ps)  Cells    Cell area (um2)
==============  ========  =========  =========  =======  ==============
3_place         -35.8     -46.7      8.7        24,370   3,435.5
4_cts           7.5       0.0        13.0       26,062   3,790.9
5_route         -175.5    -1,656.5   12.9       26,168   3,806.0
6_eco           -183.6    -1,734.3   12.9       26,700   3,867.9
6_final         3.1       0.0        13.1       26,700   3,867.9
==============  ========  =========  =========  =======  ==============

The routed and repair stages miss on the router's estimates, mostly from ``dac_ready`` into the
command head's clock gate and the response heads' state flops (-183.6 ps at the repair round). The
final extraction meets every path. Its least margin is bank 3's request link against the flow's
link budget (3.1 ps, ``u_dispatch.link_data[350]`` to ``u_bank3``), and the least in ``core_clk``
is 29.9 ps, from ``g_link[6].u_return.head_data[35]`` into ``u_response1.out_data[45]``. Sign-off
reads +6.1 ps on the same link and +11.0 ps of hold at FF, and flat timing over both levels +20.6 ps
and +11.9 ps (Integration, section "900 MHz grade").

The repair round added 532 cells: 514 buffers for slew, 4 for design repair and 14 hold buffers.
The top has 738 hold buffers (1.46% of its cell area), 1,425 planned repeaters and 10.3% SLVT cells,
and the router left no marker.

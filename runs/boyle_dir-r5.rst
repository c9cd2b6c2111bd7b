boyle_dir-r5: pin band, link regions, scan and hand-built clock trunks
=====================================================================

The top was synthesized from RTL 3ba400e and placed with the partition's views of its routed layout
(75.978 x 172.0 um, every signal pin in a band from 2.0 to 30.5 um up the east edge, 210 ps of clock
insertion in the SS view). The views were copied into ``build/boyle_dir/views`` so that one run saw
one set. The die is 351.864 x 551.62 um. Placement figures are at SS with placement parasitics and
ideal clocks. Tree figures are at SS and FF after setup and hold repair, with placement parasitics.

Floorplan and scan
------------------

The orientation rule turned every bank MY except bank 1, which is R180, so each pin band faces the
channel that its links take. The project's floorplan check passes 26 of its 31 items on
``3_place.odb``: pins on their edges, channel widths, 56 chains from ``scan_in`` to ``scan_out``
(seven ``core_clk`` chains of 653 or 654 flops, one ``hclk`` chain of 93 and the 48 partition
chains), one clock a chain, no synchronizer first stage on a chain, and the layer settings. It fails
the partition item for banks 1, 2, 3, 5 and 7::

    FAIL partition  u_bank1 R180 at 99.954, 11.880, ports face west (plan 96, 12, east)
    FAIL partition  u_bank2 MY at 187.920, 11.880, ports face west (plan 180, 12, west)
    FAIL partition  u_bank5 MY at 99.954, 195.750, ports face west (plan 96, 196, east)

The check follows the specification's top outline table, which still has banks 1, 5 and 7 as drawn,
facing the channel at x = 168 to 180 um, and the corners of a 72 um partition. That table has not
followed the east-edge pin band or the partition's width, so the floorplan is left as it is.

Channel congestion
------------------

Global routing after placement crossed the middle of the west column as follows. The router
reported::

    [WARNING GRT-9012] 13% of the die asks for more than detailed routing can fill, up to 833% near
    (25.1, 196.1) um. With 273360 tracks over 115% and 161469 gcell edges short of free tracks

=====================  ======  ==============  ======
Channel                Nets    Usable tracks   Use
=====================  ======  ==============  ======
south (y = 0)          789     450             175%
middle (y = 184)       956     450             212%
north (y = 368)        255     450             57%
over partitions        1,044   0
=====================  ======  ==============  ======

The planned links need 396, 438 and 198 tracks. The rest of each count is top logic that the
placer spread into the horizontal channels under the west column and into the vertical channel
at x = 88 um. Only 28% of the top's cells lie in the spine. The link regions hold the 2,756 link
registers at the spine, but they do not keep the other logic out of the channels.

A soft placement blockage over everything east of the west column was tried on the netlist of the
run before. It made matters worse, because the spine alone cannot hold the logic:

==========================  ============  ====================
Figure                      No blockage   Blockage east of
                                          the west column
==========================  ============  ====================
Placed WNS (ps)             -948          -1,895
Die over capacity           13%           14%
Worst gcell                 749%          2,912%, at the spine
==========================  ============  ====================

Routability-driven placement was also tried on this run's netlist and did no better (placed WNS
-1,740 ps, 15% of the die over capacity, the worst gcell at the spine's east edge). The flow keeps
timing-driven placement alone.

Clock tree
----------

The tree was built in four steps on the same placement. The first two used the root at the middle
channel. The figures are arrivals at SS, midway between early and late, with each bank counted at its
port arrival plus 210 ps.

=============================================  =========  =========  ========  ========  ======
Step                                           Banks      Gates to   WNS (ps)  Hold      Hold
                                               (ps)       (ps)                 (ps)      buffers
=============================================  =========  =========  ========  ========  ======
Trunks of 130 um stages, gate taps matched     645-702    837        -357      -5.5      3,021
First stage at the root, wider leaf clusters   582-609    717        -339      1.5       3,118
Root moved to y = 101.8 um                     471-491    638        -100      2.8       2,349
=============================================  =========  =========  ========  ========  ======

Moving the root cut the longest trunk from 431 to 395 um and put banks 3 and 7 level. The spine taps
end at 476 to 491 ps and 41 of the 44 gates at 467 to 523 ps. The latest gates are the two response
skid gates (543 and 638 ps) and one recall holding gate (535 ps). The output registers did not all
come out early. The command and recall heads stand at 427 and 414 ps, but the two response head
gates at 514 and 539 ps, after the target of 479 ps, because their trees are deeper than their tap.

=======================  ==========================  ==========================
Figure                   SS                          FF
=======================  ==========================  ==========================
Top registers, derated   383 to 683 ps               210 to 389 ps
Bank clock ports         261 to 281 ps + 210 inside  ``4_cts.latency``
``hclk`` registers       139 to 162 ps               74 to 87 ps
=======================  ==========================  ==========================

The banks and the taps meet the 595 ps insertion limit with the 5% late derate, but the outlying
gates do not, and the spread over both levels is about 220 ps at SS against 100. Flat timing was not
run, so these figures leave out the spread inside the partition.

Timing
------

=====================  ==============  ==============
Figure                 Placed          After the tree
=====================  ==============  ==============
WNS (ps)               -942.1          -99.6
TNS (ps)               -269,697        -4,101
Hold (ps)              14.6            2.8
Cells                  27,908          27,855
Cell area (um2)        3,828           3,906
Hold buffers           0               2,349 (6.5% of cell area)
=====================  ==============  ==============

The worst placed paths run from the return buffers' read pointers through the response select into
``u_response1``, 2,120 ps against 1,178. After the tree the paths from the return entries into the
response registers fail by up to 100 ps. The entries' gates arrive at 573 ps with late derate and the
response registers at 478 ps with early derate.
Both link bounds hold, the worst with 99 ps (``u_bank7/rst_n``). At the ports ``xrq0_ready`` misses by
48 ps and ``xrs0_valid`` by 9 ps. Both start at the core reset synchronizer, whose output reaches the
output AND gates through seven buffers of the reset tree::

    512.9  u_core_reset.second_stage$_DFF_PN0_/CLK
   1061.0  xrq0_ready (out)
   1013.1  data required time        -47.9  slack (VIOLATED)

Not run
-------

Routing was not run, because the tree misses setup by 100 ps and global routing overflows. Flat
timing, the scan shift run, the sign-off checks and an equivalence check of the top were not run.
The hold-buffer and SLVT shares were computed on ``4_cts.v`` with the routed partition, and both
pass (6.5% and 8.5% at the top). The first tree runs of the day used a partition view written from
its placement, whose clock port carried 913 fF and no insertion, and their figures are not
recorded here.

boyle_dir-r6: 24 um spine, spine fence and gate bands
====================================================

The top was synthesized from RTL a47ebf6 and placed with the partition's views of its routed layout at
recall depth 20 (79.974 x 172.0 um, 210.6 ps of clock insertion in the SS view, 137.4 ps in the FF
view), copied into ``build/boyle_dir/views`` together with the partition's stream. The die is
379.836 x 551.62 um. Placement figures are at SS with placement parasitics and ideal clocks, after
setup repair at both corners. Tree figures are at SS and FF after setup and hold repair.

Cause and fix
-------------

In r5 only 28% of the top's cells fitted the 12 um spine, and the rest filled the south and middle
channels. The spine is now 24 um wide, and a hard blockage east of it holds every top cell in the
spine during global placement. The blockage is removed before repair, so that repair buffers can stand
on the channel wires. Bank 5 is turned R180 and reaches the spine through the north channel, which
puts banks 2 and 3 in the south channel, bank 1 and the command in the middle channel and banks 5 and 7
in the north channel.

The link regions of r5 made matters worse in the wider spine. The placer packed their members against
each region's upper edge, which left the rest of the region empty and crowded the spine just above it
(the worst gcell at 1,513%, at the top of the north region). They were dropped. The crossbar pins now stand on either side of the
middle channel, so the spine logic sits between the north and south links. The routing adjustment
is 0.25, as in the partition.

Channels
--------

After placement, global routing with ``-allow_congestion`` gave these figures. Overflow counts tracks
over the router's adjusted capacity::

    [INFO GRT-9011] Tightest area (16.0, 269.0) (18.2, 271.3) um: 119% of what detailed routing can
    fill; 1.1% of the die is above 100%.

===========  ========  ===========  =========  ===============  ===========
Part         Gcells    Overflow     Worst      Crossing nets    Tracks
             over      (tracks)                (west column)    (M2/M4/M6)
===========  ========  ===========  =========  ===============  ===========
spine        5,243     10,880       167%
south        4         4            105%       402              741
middle       0         0                       306              740
north        0         0                       369              740
partitions   1         1            114%
===========  ========  ===========  =========  ===============  ===========

The three channels now carry their links with room to spare. The spine is the limit. Without
``-allow_congestion`` the router stops on the placed design::

    [INFO GRT-1286] Routing has little room in the area from (0.0, 238.3) to (24.5, 324.9) um: 2090
    nets must cross its edge, and at these settings the router counts 2134 tracks across it.
    [ERROR GRT-0116] Global routing finished with congestion.

The 2,090 nets are almost exactly the return buffer entries of eight banks (8 x 3 x 87 bits), which run
into the response select beside the ``xrs`` pins. The placer spreads each bank's entries along the
spine between its result link and the select (bank 2's from y = 52 to 370 um), because every entry
flop has one net towards each end.

Clock tree
----------

Clock gates now hang from taps for 60 um bands of the spine, each gate by a BUFx12 of its own, and are
padded ahead of the gate. Gates first took a trunk each from the root, which loaded the root with 60
trunks and put bank 7 at 579 ps. Taps by channel then left the gates on a long wire back from the
channel junction (up to 141 ps in one stage at SS).

=====================================  ==================  ==================
Figure                                 SS                  FF
=====================================  ==================  ==================
Bank clock ports                       311 to 338 ps       181 to 197 ps
Bank groups (port + insertion)         519 to 543 ps       317 to 332 ps
Top core flops, no derate              486 to 692 ps       268 to 417 ps
Top core flops, derated                448 to 722 ps
Response head gates (goal 480 ps)      495, 509 ps         275, 300 ps
``hclk`` flops                         101 to 103 ps       54 to 55 ps
=====================================  ==================  ==================

Counting the partitions' flops (191 to 211 ps behind the port at SS) and arrays (161 to 168 ps), the
spread over both levels is about 220 ps at SS and 150 ps at FF, against 100 ps. The late end is bank
2's return buffer. Its three gate trees span the spine from y = 52 to 370 um, and their flops stand
at 630 to 668 ps on average, so these 243 flops (5.3% of the top's) exceed the 595 ps insertion limit.
Every other flop of either level is within it. The response head gates now come within 29 ps of
their goal.

Timing
------

=====================  ==============  ==============  ==============
Figure                 r5, tree        r6, placed      r6, tree
=====================  ==============  ==============  ==============
WNS (ps)               -99.6           +63.6           +4.1
TNS (ps)               -4,101          0               0
Hold at FF (ps)        2.8             1.8             -3.0
Cells                  27,855          21,562          29,658
Cell area (um2)        3,906           3,282           4,116
Hold buffers           2,349           0               7,259 (15.1%)
Cells outside spine    about 20,000    2,142           2,382
=====================  ==============  ==============  ==============

The worst placed and post-tree setup paths run from the return entries through the response select
into ``u_response0.out_data``, with 63.6 ps and 4.1 ps to spare. Every top cell outside the spine is a
buffer or inverter of a channel wire or of the clock trunks, except one AND2 gate. Hold repair reached
its buffer limit::

    [INFO RSZ-0046] Found 2644 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7200 hold buffers.

Before repair 1,900 of the 2,270 failing endpoints were scan inputs (``SI``). The scan chains are
stitched by location, so neighbours on a chain sit on different gates and taps, and every 20 ps of
spread between them needs a buffer.

The same flow on the netlist of RTL ac1b53b, one commit of top RTL earlier, placed with +50.0 ps and
routed globally with one gcell edge over its free tracks, and its tree met hold with 6,369 buffers and
a spread of 488 to 594 ps at the top's flops. The reset gating of the port outputs moved the placement
enough to lose both.

Not run
-------

Routing and the final stage were not run, because global routing overflows in the spine, both after
placement and after the tree. Flat timing, the scan shift run, the sign-off checks and an equivalence
check of the top were not run. The project's floorplan check fails one item on ``3_place.odb``: its
channel test counts the 24 um spine as a channel wider than 12 um. The hold-buffer check fails at the
top (15.1% against 10%) and passes over both levels (6.1%).

boyle_dir-r12: a 12 um spine with the banks turned by where the logic is
========================================================================

Run boyle_dir-r9 placed the top with a 12 um spine five ways, and every one overflowed the global
router. This run repeats the attempt with the floorplan rule of release 1.1, which turns each bank on
the spine so that its pins face the middle channel, where the crossbar pins and the top logic sit.
Bank 0 is turned R180, so its links enter the spine at y = 153 to 182 um instead of 14 to 42 um, and
198 wires leave the stretch of spine south of the logic. Before placing, the cut-line budget of the
spine was worked out from the layout of run boyle_dir-r11 (Top floorplan, Channels). Both attempts
were judged at placement by the global router with a fifth of every layer held back, as the placement
stage reports it (``reports/3_place.channels``), from RTL 43ff2be and the partition of run
dir_bank-r7. Neither was routed further.

Attempts
--------

a. 12 um spine, the links as in release 1.0 (bank 5 through the north channel). Settings in
   ``flow/boyle_dir/trials/spine12.tcl``.
b. 12 um spine, bank 5 turned to face the middle channel, so that the north exit carries banks 6 and 7
   only and the middle channel carries banks 1 and 5 and the command. Settings in
   ``flow/boyle_dir/trials/spine12_middle.tcl``.

Each was built with ``make boyle_dir.place BOYLE_DIR_BUILD=build/boyle_dir_r12a
BOYLE_DIR_TRIAL=flow/boyle_dir/trials/spine12.tcl`` (and ``_r12b`` with the second file) at four
threads.

Results
-------

The exits are the cuts across the spine at the ends of the crossbar pins' span. A net crosses an exit
when one of its vertical guides spans the cut inside the spine. It is a link when it reaches a
partition pin through repeaters alone, a port net when it reaches a port so, and otherwise the top
logic's own.

================================  ======  ======  ======  ==========  ======  ======  =======  =========
Layout                            Spine   North   Middle  Partitions  North   South   Spine    Placement
                                  gcells  gcells  gcells  gcells      exit    exit    tracks   WNS (ps)
================================  ======  ======  ======  ==========  ======  ======  =======  =========
r11, 24 um, bank 0 MY             7       0       0       0           1,056   863     1,541    -25.6
24 um, bank 0 R180                11      0       0       0           1,064   741     1,541    -73.1
a, 12 um, bank 0 R180             10,673  82      0       9,244       779     599     771      9.6
b, 12 um, bank 5 to the middle    10,780  18      0       9,196       695     668     771      -147.6
================================  ======  ======  ======  ==========  ======  ======  =======  =========

Gcells are those over the router's adjusted capacity. The r11 row is that run's placed database
routed again in a session of its own. The router's total congestion read 179,253 (a) and 161,880 (b)
against 14 for the 24 um spine with bank 0 turned, and the wire grew from 668,184 um to 934,207 um (a)
and 969,830 um (b). The worst gcells read 1,500% (a) and 1,100% (b) in the spine.
The exit crossings split as follows (link, port, logic):

==========================  =================  =================
Layout                      North exit         South exit
==========================  =================  =================
r11, 24 um                  277, 246, 533      155, 71, 637
24 um, bank 0 R180          284, 223, 557      164, 77, 500
a, 12 um                    188, 138, 453      32, 181, 386
b, 12 um, bank 5 middle     181, 175, 339      40, 148, 480
==========================  =================  =================

Cause
-----

Turning bank 0 works as planned: at 24 um the south exit loses 122 crossings and the south channel
60 (378 to 318). But the links are the smaller part of what crosses an exit. The top logic's own nets
are half to two thirds of every cut, and they do not shrink with the spine. At 12 um the spine holds
3,421 um2 of cells in attempt b (3,216 in a), about 54% of its rows and as dense as a partition, so the
logic stretches along the whole spine and every cut of it carries 600 to 780 nets against 771 vertical
tracks, of which about 470 are usable beside the straps and vias. The router then pushes the rest onto
M7 over the partitions, which overflows too. Routing adds another third to the top's cells (4,717 um2
on run boyle_dir-r11 against 3,537 at placement), most of it repeaters on the same links.

The spine stays at 24 um in release 1.1, with bank 0 turned. It misses the 12 um channel limit and
stays listed, with the budget and these runs as its cause. Bringing the spine to 12 um would take the
per-bank logic (the return buffers and link registers, about 2,800 of the top's 4,643 flops) out of
the spine into the partitions, which changes the partition's ports and needs a new partition
sign-off, and it would still leave about 200 link wires at each exit.

boyle_dir-r9: a 12 um spine at global route
============================================

The top channels are limited to 12 um, the spine included, and the die area to 200,000 um2. With the
partition of dir_bank-r7 (77.976 x 172 um) a 12 um spine gives a 359.9 x 551.6 um box (198,504 um2) with 12 um vertical channels.
The top was synthesized from RTL 43ff2be and placed with that partition's views. Each attempt below
was judged at placement, by the global router with a fifth of every layer held back, as the
placement stage reports it (``reports/3_place.channels``: gcells over capacity in each part of the
die). None was routed further.

Attempts
--------

1. The spine alone at 12 um, with the placement fence moved east of the west column, so that the top
   logic could also take the west ends of the horizontal channels. About 16,000 cells went into the
   spine and 5,600 into the channel ends, and the wire grew by 40% over the 24 um spine of r8.
2. The fence moved east of the second column, so that the logic could also take the vertical channel
   between the first two columns, beside the links of banks 1, 5 and 7.
3. As 2, with banks 0, 4 and 6 turned (R0) so that their pins also face that vertical channel, and
   only the crossbar traffic has to cross between the two channels.
4. No fence at all, the banks as in 1 (4a) and as in 3 (4b).

Every vertical run between the spine logic and the links of the north banks had to pass through the
12 um channels, since over the partitions the top owns only M7, which runs north to south, and no
horizontal layer reaches it there. With the logic in two vertical channels, the horizontal channels
between them overflowed instead. With M8 and M9 opened to signals (attempt 2 again), the same
placement came within 576 overflowing gcell edges, but the specification puts the top's signals on
M1 to M7, so that was not taken further.

=====================================  ======  ======  ======  ========  ==========  ==========
Attempt                                Spine   Middle  North   Vertical  Partitions  Wire (um)
=====================================  ======  ======  ======  ========  ==========  ==========
r8, 24 um spine, 12 um channels        48      0       0       0         0           692,220
1  spine and channel ends              10,578  271     1,341   0         7,358       959,017
2  and the first vertical channel      2,751   2,802   0       4,085     7,275       812,371
3  banks 0, 4, 6 turned                494     2,881   0       5,575     7,304       772,267
4a no fence                            113     2,865   0       2,997     7,310       750,973
4b no fence, banks turned              32      3,046   0       6,172     3,137       612,497
2 with M8 and M9 for signals           198     7       0       80        183         749,800
24 um spine, 8 um vertical channels    347     0       0       0         0           692,319
=====================================  ======  ======  ======  ========  ==========  ==========

Figures are gcells over capacity. Gcells inside the partitions overflow where their edge meets a
crowded channel, because only M7 is open there. The router's own summary of attempt 1 read::

    [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill, up to 591% near
    (12.5, 324.9) um. With 96584 tracks over 115% and 33857 gcell edges short of free tracks ...

Outcome
-------

The spine stays at 24 um and the three vertical channels between partitions are narrowed from 12 to
8 um, so that the box is 359.9 x 551.6 um (198,504 um2), within the area goal. Each vertical channel
carries the links of one bank over about 30 um. That layout places with 0.8% of the die over the
router's reserve, as r8 did. The spine misses the 12 um channel limit by 12 um and stays listed.

Channel widths at the top
=========================

The floorplan check measured the 24 um spine as a channel and failed it against the 12 um
limit. Its channel item now skips a gap whose nearest neighbour is the west edge and prints
that gap as a ``spine`` line with ``INFO``. Every other gap from a partition to a partition,
the notch or an outline edge is still held to 12 um.

The check was run on the top's placed database (``build/boyle_dir/3_place.odb`` of
boyle_dir-r6) and on a copy of its DEF with ``u_bank2`` moved 3.996 um east, which widens the
channel between banks 1 and 2. Reports are in ``build/checks/channels``.

::

    FAIL channels               3 wider than 12 um: {west of u_bank0 to west edge 23.976 um} ...
    PASS channels               widest 11.988 um of 29 gaps, limit 12 um
    INFO spine                  23.976 um from the west edge to u_bank0, u_bank4, u_bank6, not held to the channel limit
    FAIL channels               2 wider than 12 um: {east of u_bank1 to u_bank2 15.984 um} {west of u_bank2 to u_bank1 15.984 um}

=======================  ==================  ========  ================================
Input                    Script              Result    Channel item
=======================  ==================  ========  ================================
``3_place.odb``          before the change   FAIL      spine counted, 23.976 um
``3_place.odb``          after the change    PASS      widest 11.988 um of 29 gaps
widened DEF copy         after the change    FAIL      15.984 um between banks 1 and 2
=======================  ==================  ========  ================================

On the widened copy the keep-out and partition items fail as well, because the moved bank
covers tap and end cells of the channel and stands off its planned corner. The spine width is not
compared with any figure, so a spine narrower or wider than planned passes. The check was not
run on a routed top, which does not exist yet.

Later change
------------

The spine is held to the channel limit again. With the spine exception removed, the check fails on
the 24 um spine of boyle_dir-r11 and passes every other gap (12 um horizontal channels, 8 um vertical
channels)::

    FAIL channels               3 wider than 12 um: {west of u_bank0 to west edge 23.976 um} {west of u_bank4 to west edge 23.976 um} {west of u_bank6 to west edge 23.976 um}
    FAIL floorplan boyle_dir: 1 of 31 items failed (3_place.odb)

The partition item's planned corners follow the 8 um vertical channels (x = 24, 110, 196 and 282 um).
Before that change the same layout failed the five partitions east of the west column against the
old corners.

boyle_dir-r3: first top clock tree
==================================

The clock tree was built on the placement of boyle_dir-r2 with the same stand-in partition views,
which carry no clock insertion of their own. Setup and hold were repaired with SS and FF loaded, and
the constraints were read again after the tree so that the port budgets count from the mean arrival.

The tree builder reported::

    [INFO CTS-0901]  Latency 271.9 - 483.9 ps, skew 212.0 ps, largest slew at a register 33.6 ps
    [INFO CTS-0901]  Latency 146.8 - 148.4 ps, skew 1.6 ps, largest slew at a register 33.4 ps

=====================  ===========  ===========
Figure                 r2 (placed)  r3 (tree)
=====================  ===========  ===========
WNS (ps)               -531.7       -12.9
TNS (ps)               -10,212      -20.1
Hold (ps)              -0.9         5.5
Cells                  19,271       20,922
Cell area (um2)        2,552.0      2,751.5
=====================  ===========  ===========

The core tree (the first line) spreads over 212 ps and reaches 484 ps, against a skew share of 15 ps
between spine registers and partition flops and 260 ps of top insertion. It is the stock tree, with
no trunk along the channels and no matching to bank 3, so it balances the partitions' clock pins as
plain sinks and the stand-in views give it nothing to balance against. The two failing endpoints are
the register file's request counter (``request_count[31]`` at -12.9 ps), which RTL fe199f0 has since
moved to registered events. The fabric tree (the second line) is small and even.

Not judged: the skew and insertion of both levels together, which need the partition's real views
and a flat run, and whether the tree holds at FF once the partition has its own insertion.

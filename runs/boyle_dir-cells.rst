The top's cells by origin
=========================

The specification estimated about 16,000 cells at the top. The final netlist of run boyle_dir-r11
holds 36,530 standard cells (4,717 um2). The table comes from the project's cell census
(``make checks.cells``, ``scripts/cell_census.py``), which sorts every instance of the final netlist by
where it came from and fails when one is left over or the rows do not add up to the netlist. It was run
on the synthesized netlist, the final netlist and the final DEF of boyle_dir-r11. The eight partitions
are not counted.

==========================  ======  ==========  =======  =======  ===============================================
Class                       Cells   Area (um2)  Cells    Area     Names or masters
==========================  ======  ==========  =======  =======  ===============================================
synthesized logic           10,883  1,044.6     29.8%    22.1%
synthesized scan flops      4,643   1,695.9     12.7%    36.0%    SDFH, swapped from DFFHQN after the floorplan
synthesized plain flops     10      3.6         0.0%     0.1%     first stages of the synchronizers
clock trunk and pads        647     207.5       1.8%     4.4%     113 trunk and gate stages, 534 pad stages
clock tree builder          362     75.5        1.0%     1.6%     clkbuf_leaf, clkbuf
clock gate copies           13      3.4         0.0%     0.1%     gates split along the spine
port buffers                641     47.4        1.8%     1.0%     one for each input and output port
hold buffers                3,057   248.7       8.4%     5.3%
scan_en buffer tree         754     74.0        2.1%     1.6%     traced from the port through buffers
test_mode buffer tree       7       0.6         0.0%     0.0%
timing and design repair    15,462  1,314.0     42.3%    27.9%    load_slew 10,884, rebuffer 3,991, others 587
tie cells split per load    51      2.2         0.1%     0.0%
total                       36,530  4,717.5     100%     100%
==========================  ======  ==========  =======  =======  ===============================================

The synthesized netlist holds 15,536 cells, close to the estimate. Layout added 20,994, and most of
them are buffers on long wires. The top's logic sits in the spine and drives links to partitions up to
400 um away, so design repair buffers about 10,900 nets for slew once the routes are known (the routing
stage repairs with a 10% margin on the routed estimates, run boyle_dir-r10). Timing repair adds about
4,000 more, and the balanced tree about 1,000. The layout also holds 123,399 physical-only cells
(86,590 decap, 23,037 fill and 13,772 taps), which the netlist leaves out. Nothing was added or removed
to move the count.

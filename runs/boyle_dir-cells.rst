The top's cells by origin
=========================

The specification estimated about 16,000 cells at the top. The final netlist of run boyle_dir-r14
(release 1.1) holds 33,569 standard cells (4,510 um2). The table comes from the project's cell census
(``make checks.cells``, ``scripts/cell_census.py``), which sorts every instance of the final netlist by
where it came from and fails when one is left over or the rows do not add up to the netlist. It was run
on the synthesized netlist, the final netlist and the final DEF of boyle_dir-r14. The eight partitions
are not counted.

==========================  ======  ==========  =======  =======  ===============================================
Class                       Cells   Area (um2)  Cells    Area     Names or masters
==========================  ======  ==========  =======  =======  ===============================================
synthesized logic           10,883  1,043.9     32.4%    23.1%
synthesized scan flops      4,643   1,695.7     13.8%    37.6%    SDFH, swapped from DFFHQN after the floorplan
synthesized plain flops     10      3.6         0.0%     0.1%     first stages of the synchronizers
clock trunk and pads        674     216.2       2.0%     4.8%     117 trunk and gate stages, 557 pad stages
clock tree builder          371     78.3        1.1%     1.7%     clkbuf_leaf, clkbuf
clock gate copies           18      4.7         0.1%     0.1%     gates split along the spine
port buffers                642     47.0        1.9%     1.0%     one for each input and output port
hold buffers                1,115   93.3        3.3%     2.1%
scan_en buffer tree         708     69.3        2.1%     1.5%     traced from the port through buffers
test_mode buffer tree       6       0.4         0.0%     0.0%
timing and design repair    14,450  1,255.3     43.0%    27.8%    load_slew 10,274, rebuffer 3,603, others 573
tie cells split per load    49      2.1         0.1%     0.0%
total                       33,569  4,509.8     100%     100%
==========================  ======  ==========  =======  =======  ===============================================

The synthesized netlist holds 15,536 cells, close to the estimate. Layout added 18,033, and most of
them are buffers on long wires. The top's logic sits in the spine and drives links to partitions up to
400 um away, so design repair buffers about 10,300 nets for slew once the routes are known (the routing
stage repairs with a 10% margin on the routed estimates, run boyle_dir-r10). Timing repair adds about
3,600 more, and the balanced tree about 1,000. The layout also holds 122,197 physical-only cells
(86,873 decap, 21,552 fill and 13,772 taps), which the netlist leaves out. Nothing was added or removed
to move the count.

On run boyle_dir-r11 (release 1.0) the same census read 36,530 cells: 3,057 hold buffers (5.3% of the
area) and 15,462 repair buffers (10,884 of them for slew). The hold buffers fell by 1,942 once the
top's hold repair stopped padding ends that meet its margin (run boyle_dir-r13).

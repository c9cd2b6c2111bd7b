The top's cells by origin
=========================

The specification estimated about 16,000 cells at the top. The final netlist of run boyle_dir-r16
(release 1.1) holds 33,484 standard cells (4,499 um2). The table comes from the project's cell census
(``make checks.cells``, ``scripts/cell_census.py``), which sorts every instance of the final netlist by
where it came from and fails when one is left over or the rows do not add up to the netlist. It was run
on the synthesized netlist, the final netlist and the final DEF of boyle_dir-r16. The eight partitions
are not counted.

==========================  ======  ==========  =======  =======  ===============================================
Class                       Cells   Area (um2)  Cells    Area     Names or masters
==========================  ======  ==========  =======  =======  ===============================================
synthesized logic           10,883  1,043.9     32.5%    23.2%
synthesized scan flops      4,643   1,696.9     13.9%    37.7%    SDFH, swapped from DFFHQN after the floorplan
synthesized plain flops     10      3.6         0.0%     0.1%     first stages of the synchronizers
clock trunk and pads        755     242.2       2.2%     5.4%     135 trunk and gate stages, 620 pad stages
clock tree builder          397     85.3        1.2%     1.9%     clkbuf_leaf, clkbuf
clock gate copies           27      7.1         0.1%     0.2%     gates split along the spine
port buffers                643     47.0        1.9%     1.0%     one for each input and output port
hold buffers                1,021   86.3        3.0%     1.9%
scan_en buffer tree         676     67.8        2.0%     1.5%     traced from the port through buffers
test_mode buffer tree       6       0.5         0.0%     0.0%
timing and design repair    14,372  1,215.9     42.9%    27.0%    load_slew 10,309, rebuffer 3,505, others 558
tie cells split per load    51      2.2         0.1%     0.1%
total                       33,484  4,498.6     100%     100%
==========================  ======  ==========  =======  =======  ===============================================

The synthesized netlist holds 15,536 cells, close to the estimate. Layout added 17,948, and most of
them are buffers on long wires. The top's logic sits in the spine and drives links to partitions up to
400 um away, so design repair buffers about 10,300 nets for slew once the routes are known (the routing
stage repairs with a 10% margin on the routed estimates, run boyle_dir-r10). Timing repair adds about
3,500 more, and the balanced tree about 1,150. The layout also holds 122,003 physical-only cells
(86,640 decap, 21,591 fill and 13,772 taps), which the netlist leaves out. Nothing was added or removed
to move the count.

On run boyle_dir-r11 (release 1.0) the same census read 36,530 cells: 3,057 hold buffers (5.3% of the
area) and 15,462 repair buffers (10,884 of them for slew). The hold buffers fell by 2,036 once the
top's hold repair stopped padding ends that meet its margin (runs boyle_dir-r13 to r16).

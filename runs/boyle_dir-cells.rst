The top's cells by origin
=========================

The specification estimated about 16,000 cells at the top. The final netlist of run boyle_dir-r17
(release 1.2) holds 34,718 standard cells (4,557 um2). The table comes from the project's cell census
(``make checks.cells``, ``scripts/cell_census.py``), which sorts every instance of the final netlist by
where it came from and fails when one is left over or the rows do not add up to the netlist. It was run
on the synthesized netlist, the final netlist and the final DEF of boyle_dir-r17 in the release 1.2
run. The eight partitions are not counted.

==========================  ======  ==========  =======  =======  ===============================================
Class                       Cells   Area (um2)  Cells    Area     Names or masters
==========================  ======  ==========  =======  =======  ===============================================
synthesized logic           10,883  1,044.7     31.4%    22.9%
synthesized scan flops      4,643   1,699.3     13.4%    37.3%    SDFH, swapped from DFFHQN after the floorplan
synthesized plain flops     10      3.6         0.0%     0.1%     first stages of the synchronizers
clock trunk and pads        755     242.2       2.2%     5.3%     135 trunk and gate stages, 620 pad stages
clock tree builder          397     85.3        1.1%     1.9%     clkbuf_leaf, clkbuf
clock gate copies           27      7.1         0.1%     0.2%     gates split along the spine
port buffers                649     47.4        1.9%     1.0%     one for each input and output port
hold buffers                1,214   102.2       3.5%     2.2%
scan_en buffer tree         678     68.0        1.9%     1.5%     traced from the port through buffers
test_mode buffer tree       5       0.4         0.0%     0.0%
timing and design repair    15,406  1,254.5     44.4%    27.5%    load_slew 11,143, rebuffer 3,691, others 572
tie cells split per load    51      2.2         0.1%     0.1%
total                       34,718  4,556.8     100.0%   100.0%
==========================  ======  ==========  =======  =======  ===============================================

The synthesized netlist holds 15,536 cells, close to the estimate. Layout added 19,182, and most of
them are buffers on long wires. The top's logic sits in the spine and drives links to partitions up to
400 um away, so design repair buffers about 11,100 nets for slew once the routes are known (the routing
stage repairs with a 10% margin on the routed estimates, run boyle_dir-r10). Timing repair adds about
3,700 more, and the balanced tree about 1,150. The layout also holds 122,492 physical-only cells
(86,567 decap, 22,153 fill and 13,772 taps), which the netlist leaves out. Nothing was added or removed
to move the count.

Against run boyle_dir-r16 (release 1.1, 33,484 cells) the top holds 193 more hold buffers (1,214, 2.24%
of the area), set by the hold margin of 13 ps (run boyle_dir-r17), and 1,034 more repair cells, of
which 834 are slew buffers from the routing stage's repair, since the placement is the same.

On run boyle_dir-r11 (release 1.0) the same census read 36,530 cells: 3,057 hold buffers (5.3% of the
area) and 15,462 repair buffers (10,884 of them for slew). The hold buffers fell by 2,036 once the
top's hold repair stopped padding ends that meet its margin (runs boyle_dir-r13 to r16).

The census of the third 12 um spine attempt, at placement, is in the record of run boyle_dir-r18.

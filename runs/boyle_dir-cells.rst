The top's cells by origin
=========================

The top of ECO 1 (run boyle_dir-eco1, release 1.4 run of commit 4f39e9c) holds 26,520 standard cells
(3,891 um2). Its census reads both the release's and the ECO's synthesized netlists, whose names the
layout mixes, and leaves no cell unclassified:

==========================  ======  ==========  ==============================================
Class                       Cells   Area (um2)  Names
==========================  ======  ==========  ==============================================
synthesized logic           10,293  1,005.4
synthesized scan flops      4,677   1,725.2     SDFH, 34 of them added by ECO 1
synthesized plain flops     10      3.6         DFFASRHQN 8, DFFHQN 2
clock trunk and pads        757     242.8       pad 622, trunk 135
clock tree builder          390     84.9        clkbuf_leaf 314, clkbuf 76
clock gate copies           26      6.8
port buffers                672     50.4        output 376, input 296
hold buffers                792     59.8        hold 675, eco1_hold 117 (delay cells of ECO 1)
planned repeaters           1,530   178.5
ECO 1 cells                 532     53.7        eco1_ gates copied from the patched synthesis
scan_en and test_mode tree  372     27.8
timing and design repair    6,420   450.0       rebuffer, load_slew, fanout
tie cells split per load    49      2.1
total                       26,520  3,891.0
==========================  ======  ==========  ==============================================

The rest of this record gives the census of release 1.3.

The specification estimated about 16,000 cells at the top. The final netlist of run boyle_dir-r19
(release 1.3) holds 26,113 standard cells (3,850 um2). The table comes from the project's cell census
(``make checks.cells``, ``scripts/cell_census.py``), which sorts every instance of the final netlist by
where it came from and fails when one is left over or the rows do not add up to the netlist. It was run
on the synthesized netlist, the final netlist and the final DEF of boyle_dir-r19 in the release 1.3
run. The eight partitions are not counted.

==========================  ======  ==========  =======  =======  ===============================================
Class                       Cells   Area (um2)  Cells    Area     Names or masters
==========================  ======  ==========  =======  =======  ===============================================
synthesized logic           10,568  1,038.9     40.5%    27.0%
synthesized scan flops      4,643   1,712.8     17.8%    44.5%    SDFH, swapped from DFFHQN after the floorplan
synthesized plain flops     10      3.6         0.0%     0.1%     first stages of the synchronizers
clock trunk and pads        757     242.8       2.9%     6.3%     135 trunk and gate stages, 622 pad stages
clock tree builder          390     84.9        1.5%     2.2%     clkbuf_leaf, clkbuf
clock gate copies           26      6.8         0.1%     0.2%     gates split along the spine
port buffers                672     50.4        2.6%     1.3%     one for each input and output port
hold buffers                664     52.1        2.5%     1.4%     HB delay cells among them
planned repeaters           1,530   178.5       5.9%     4.6%     BUFx4f of the wire plan on the bank links
scan_en buffer tree         371     27.8        1.4%     0.7%     traced from the port through buffers
test_mode buffer tree       1       0.1         0.0%     0.0%
timing and design repair    6,432   449.5       24.6%    11.7%    rebuffer 5,278, load_slew 1,025, fanout 129
tie cells split per load    49      2.1         0.2%     0.1%
total                       26,113  3,850.3     100.0%   100.0%
==========================  ======  ==========  =======  =======  ===============================================

Against run boyle_dir-r17 (release 1.2, 34,718 cells of 4,556.8 um2) the top holds 8,605 fewer
cells and 706.5 um2 less area. The repair cells fell from 15,406 (1,254.5 um2) to 6,432 (449.5 um2),
42% of release 1.2's, because the router's edge rule near hardened blocks, which had added 9,716
buffers at the routing stage, is off (run boyle_dir-r19). The wire plan adds 1,530 repeaters, so
repair and planned cells together number 7,962 of 628 um2 against 15,406 of 1,254.5 um2. The
rebuffers rose from 3,691 to 5,278, most from the placement stage, and 690 of the 1,025 buffers named
load_slew come from the repair round, which gave the links LVT BUFx4f to BUFx12f. The hold buffers fell
from 1,214 to 664, since hold repair may use the kit's HB delay cells. The scan enable tree passes
through a clock inverter (CKINVDCx16) that the census follows as a buffer. The layout also holds
120,094 physical-only cells (87,625 decap, 18,697 fill and 13,772 taps), which the netlist leaves
out. Nothing was added or removed to move the count.

On run boyle_dir-r17 the same census read 34,718 cells: 15,406 repair cells (11,143 load_slew, 3,691
rebuffer, 572 others), 1,214 hold buffers and 678 cells in the scan enable tree. On run
boyle_dir-r11 (release 1.0) it read 36,530 cells with 3,057 hold buffers and 15,462 repair buffers.

The census of the third 12 um spine attempt, at placement, is in the record of run boyle_dir-r18.

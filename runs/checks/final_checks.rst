Project checks on the final layouts
===================================

The project's own checks (``make checks``) ran as the last step of the release 1.2 run, ``make
signoff`` from a clean checkout of commit 86f4d2b, on the layouts of runs dir_bank-r7 and
boyle_dir-r17. Each line below is the check's own summary.

::

    PASS floorplan dir_bank: 0 of 22 items failed (3_place.odb)
    FAIL channels               3 wider than 12 um: {west of u_bank0 to west edge 23.976 um} {west of u_bank4 to west edge 23.976 um} {west of u_bank6 to west edge 23.976 um}
    FAIL floorplan boyle_dir: 1 of 31 items failed (3_place.odb)
    PASS slvt dir_bank          21.0% SLVT of 24368 cells (LVT 4709, RVT 14533, SLVT 5126), limit 32%
    PASS slvt boyle_dir         17.8% SLVT of 34718 cells (LVT 4711, RVT 23844, SLVT 6163), limit 32%
    PASS slvt both levels       20.5% SLVT of 229662 cells (top and 8 partitions), limit 32%
    PASS hold dir_bank          1.41% of cell area, 669 buffers of 54.0 um2 in 3826.2 um2, limit under 10%
    PASS hold boyle_dir         2.24% of cell area, 1214 buffers of 102.2 um2 in 4556.8 um2, limit under 10%
    PASS hold both levels       1.52% of 35167 um2 (top and 8 partitions), limit under 10%
    PASS four-state: every control known after reset
    PASS scan shift: 6 chains
    PASS scan shift: 56 chains
    PASS flat timing func ss: 0 of 5 items failed
    PASS flat timing func ff: 0 of 5 items failed
    PASS flat timing shift ss: 0 of 5 items failed
    PASS flat timing shift ff: 0 of 5 items failed
    PASS clock table: 113 rows at ss and ff, build/checks/flat_timing/clock_arrival.csv
    PASS cell census: 34718 cells of 4556.82 um2 in build/boyle_dir/6_final.v, 0 unclassified, build/checks/cells.rst
    PASS notch trial: 0 of 5 items failed (boyle_dir.lef)

The partition's utilization item reads 53.3% on its placed database (3,744 um2 of cells in 7,027 um2
of rows) and 54.5% after routing. The scan chains of the partition hold 777 or 778 flops, those of the
top 650 (``core_clk``) and 93 (``hclk``), and every chain shifted its pattern out unchanged. The
flat timing figures are in Flat timing over both levels. The notch trial routed the 42 notch nets
with 10.334 um of wire and no router marker.

The top's channel item fails on the 24 um spine, which stays open (Design review C4). It is the only
failed item, and ``make signoff`` therefore ended with "3 passed, 1 failed".

Release 1.1 ran the same checks on the layouts of runs dir_bank-r7 and boyle_dir-r16, and release 1.0
on dir_bank-r7 and boyle_dir-r11, with the same verdicts (Sign-off runs).

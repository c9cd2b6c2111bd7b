Project checks on the final layouts
===================================

The project's own checks (``make checks``) ran as the last step of the release 1.3 run, ``make
signoff`` from a clean checkout of commit 6ef27ba, on the layouts of runs dir_bank-r7 and
boyle_dir-r19. Each line below is the check's own summary.

::

    PASS floorplan dir_bank: 0 of 22 items failed (3_place.odb)
    FAIL channels               3 wider than 12 um: {west of u_bank0 to west edge 23.976 um} {west of u_bank4 to west edge 23.976 um} {west of u_bank6 to west edge 23.976 um}
    FAIL floorplan boyle_dir: 1 of 31 items failed (3_place.odb)
    PASS slvt dir_bank          21.0% SLVT of 24368 cells (LVT 4709, RVT 14533, SLVT 5126), limit 32%
    PASS slvt boyle_dir         12.0% SLVT of 26113 cells (LVT 4606, RVT 18362, SLVT 3145), limit 32%
    PASS slvt both levels       20.0% SLVT of 221057 cells (top and 8 partitions), limit 32%
    PASS hold dir_bank          1.41% of cell area, 669 buffers of 54.0 um2 in 3826.2 um2, limit under 10%
    PASS hold boyle_dir         1.35% of cell area, 664 buffers of 52.1 um2 in 3850.3 um2, limit under 10%
    PASS hold both levels       1.41% of 34460 um2 (top and 8 partitions), limit under 10%
    PASS four-state: every control known after reset
    PASS scan shift: 6 chains
    PASS scan shift: 56 chains
    PASS flat timing func ss: 0 of 5 items failed
    PASS flat timing func ff: 0 of 5 items failed
    PASS flat timing shift ss: 0 of 5 items failed
    PASS flat timing shift ff: 0 of 5 items failed
    PASS clock table: 113 rows at ss and ff, build/checks/flat_timing/clock_arrival.csv
    PASS cell census: 26113 cells of 3850.29 um2 in build/boyle_dir/6_final.v, 0 unclassified, build/checks/cells.rst
    PASS notch trial: 0 of 5 items failed (boyle_dir.lef)
    FAIL wire plan: 1 pins of the planned links over 150 ps at SS (2166 of all 66967 load pins, worst 226.5 ps)
    PASS hold gap func ff: 50 worst sign-off endpoints, gap min -0.2 median 0.6 mean 1.0 p90 1.8 max 10.1 ps
    PASS hold gap shift ff: 50 worst sign-off endpoints, gap min -0.7 median 0.5 mean 1.0 p90 1.8 max 10.1 ps

The partition's utilization item reads 53.3% on its placed database (3,744 um2 of cells in 7,027 um2
of rows) and 54.5% after routing. The scan chains of the partition hold 777 or 778 flops, those of the
top 650 (``core_clk``) and 93 (``hclk``), and every chain shifted its pattern out unchanged. The
flat timing figures are in Flat timing over both levels. The notch trial routed the 42 notch nets
with 10.334 um of wire and no router marker.

Two items fail. The top's channel item fails on the 24 um spine, which stays open (Design review C4).
The wire plan check finds one pin of the planned links over 150 ps on sign-off's SS extraction
(``rebuffer5600/A`` at 155.4 ps, on a result link of bank 3), where the flow's own extraction read it
under the repair round's 120 ps aim. The check also counts 2,166 of the top's 66,967 load pins over
150 ps outside the links, the worst at 226.5 ps, which the plan does not bound. ``make signoff``
therefore ended with "3 passed, 1 failed". The hold gap check sets no limit. Its figures are in Top
floorplan, section "Clock", subsection "Hold margin".

Release 1.2 ran the checks of its time on the layouts of runs dir_bank-r7 and boyle_dir-r17, release
1.1 on dir_bank-r7 and boyle_dir-r16, and release 1.0 on dir_bank-r7 and boyle_dir-r11, each with only
the channel item failing (Sign-off runs).

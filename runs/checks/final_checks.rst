Project checks on the final layouts
===================================

The project's own checks were run on the partition's run dir_bank-r6 and the top's run boyle_dir-r8
(built in ``build/boyle_dir_fix``), at the commit that the README names. Each line below is the
check's own summary, or the items that failed.

::

    PASS floorplan dir_bank: 0 of 22 items failed (3_place.odb)
    PASS floorplan boyle_dir: 0 of 32 items failed (3_place.odb)
    PASS slvt dir_bank          9.9% SLVT of 23520 cells (LVT 4955, RVT 16231, SLVT 2334), limit 32%
    PASS slvt boyle_dir         10.0% SLVT of 28137 cells (LVT 2138, RVT 23183, SLVT 2816), limit 32%
    PASS slvt both levels       9.9% SLVT of 216297 cells (top and 8 partitions), limit 32%
    PASS vt_share
    PASS hold dir_bank          0.86% of cell area, 410 buffers of 32.8 um2 in 3815.1 um2, limit under 10%
    FAIL hold boyle_dir         10.17% of cell area, 4988 buffers of 408.8 um2 in 4020.0 um2, limit under 10%
    PASS hold both levels       1.94% of 34541 um2 (top and 8 partitions), limit under 10%
    FAIL hold_buffers
    PASS four-state: every control known after reset
    PASS scan shift: 6 chains
    PASS scan shift: 56 chains
    PASS setup ss               WNS 28.0 ps, TNS 0.0 ps
    PASS hold ss                WNS 21.9 ps, TNS 0.0 ps
    FAIL insertion ss           latest 662.5 ps at g_link[2].u_return.head_data[35]$_DFF_P_/CLK, 5768 of 41923 sinks over 595 ps
    FAIL skew ss                137.0 ps from 493.9 to 630.9 ps over both levels, limit 100 ps
    PASS setup ff               WNS 289.3 ps, TNS 0.0 ps
    PASS hold ff                WNS 7.6 ps, TNS 0.0 ps
    PASS insertion ff           latest 382.8 ps at u_dispatch.link_data[691]$_DFF_P_/CLK, 0 of 41923 sinks over 595 ps
    PASS skew ff                90.2 ps from 274.4 to 364.6 ps over both levels, limit 100 ps

The top's hold buffers take 10.17% of the top's own cell area, over its share of the limit, while
over both levels they take 1.94% of the standard-cell area. The SS insertion and skew are the top
tree's, as Flat timing over both levels describes. All three stand in the pending list.

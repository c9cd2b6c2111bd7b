Project checks on the final layouts
===================================

The project's own checks (``make checks``) ran as the last step of the release 1.4 run, ``make
signoff`` from a clean checkout of commit 4f39e9c, on the layouts of runs dir_bank-r7 and
boyle_dir-eco1. The top's floorplan check ran on both the placed top of release 1.3 and the ECO's
final database, whose chains the scan shift run follows. Each line below is the check's own summary.

::

    PASS floorplan dir_bank: 0 of 22 items failed (3_place.odb)
    FAIL channels               3 wider than 12 um: {west of u_bank0 to west edge 23.976 um} {west of u_bank4 to west edge 23.976 um} {west of u_bank6 to west edge 23.976 um}
    FAIL floorplan boyle_dir: 1 of 31 items failed (3_place.odb)
    FAIL channels               3 wider than 12 um: {west of u_bank0 to west edge 23.976 um} {west of u_bank4 to west edge 23.976 um} {west of u_bank6 to west edge 23.976 um}
    FAIL floorplan boyle_dir: 1 of 31 items failed (6_final.odb)
    PASS frozen list: signoff/boyle_dir_eco.frozen.toml lists the 363 cells that the ECO removed or added
    PASS slvt dir_bank          21.0% SLVT of 24368 cells (LVT 4709, RVT 14533, SLVT 5126), limit 32%
    PASS slvt boyle_dir         11.9% SLVT of 26520 cells (LVT 4676, RVT 18682, SLVT 3162), limit 32%
    PASS slvt both levels       19.9% SLVT of 221464 cells (top and 8 partitions), limit 32%
    PASS hold dir_bank          1.41% of cell area, 669 buffers of 54.0 um2 in 3826.2 um2, limit under 10%
    PASS hold boyle_dir         1.54% of cell area, 792 buffers of 59.8 um2 in 3891.0 um2, limit under 10%
    PASS hold both levels       1.43% of 34501 um2 (top and 8 partitions), limit under 10%
    PASS four-state: every control known after reset
    PASS scan shift: 6 chains
    PASS scan shift: 56 chains
    PASS flat timing func ss: 0 of 5 items failed
    PASS flat timing func ff: 0 of 5 items failed
    PASS flat timing shift ss: 0 of 5 items failed
    PASS flat timing shift ff: 0 of 5 items failed
    PASS clock table: 113 rows at ss and ff, build/checks/flat_timing/clock_arrival.csv
    PASS cell census: 26520 cells of 3890.95 um2 in build/boyle_dir_eco/6_final.v, 0 unclassified, build/checks/cells.rst
    PASS notch trial: 0 of 5 items failed (boyle_dir.lef)
    PASS wire plan: 0 pins of the planned links over 150 ps at SS (2953 of all 67762 load pins, worst 299.1 ps)
    PASS hold gap func ff: 50 worst sign-off endpoints, gap min -0.2 median 0.5 mean 0.7 p90 1.4 max 5.2 ps
    PASS hold gap shift ff: 50 worst sign-off endpoints, gap min -0.8 median 0.5 mean 0.7 p90 1.4 max 5.2 ps
    PASS partition inputs boyle_dir ss: 816 data input pins of the partitions, largest slew 187.8 ps at u_bank1/scan_in[3], least 8.1 ps at u_bank1/req_data[70]
    PASS partition inputs boyle_dir tt: 816 data input pins of the partitions, largest slew 168.6 ps at u_bank1/scan_in[3], least 5.4 ps at u_bank1/req_data[70]
    PASS partition inputs boyle_dir ff: 816 data input pins of the partitions, largest slew 159.1 ps at u_bank1/scan_in[3], least 4.2 ps at u_bank1/req_data[70]

``make eco.equiv`` ran in the same step. Both of its proofs ended EQUIVALENT with exit 0: the patched
RTL against the ECO's synthesis, and that synthesis against the final ECO netlist, register by
register (Project checks, section "ECO equivalence").

The scan chains of the partition hold 777 or 778 flops, and those of the ECO top 684 at most (the
``core_clk`` chain that took the 34 new flops) and 93 (``hclk``); every chain shifted its pattern out
unchanged. The flat timing figures are in Flat timing over both levels. The notch trial routed the 42
notch nets with 10.334 um of wire and no router marker. No pin of the planned links is over 150 ps on
sign-off's SS extraction; the ECO's reroute of the bank 3 link brought ``rebuffer5600/A`` to 115.5 ps
in the flow. Outside the links 2,953 of the top's 67,762 load pins are over 150 ps, the worst at
299.1 ps, which the plan does not bound.

One item fails. The top's channel item fails on the 24 um spine, which stays open (Design review C4),
on both databases. ``make signoff`` therefore ended with "3 passed, 1 failed". The hold gap check
sets no limit.

Release 1.3 ran the checks of its time on the layouts of runs dir_bank-r7 and boyle_dir-r19, with the
channel item and the wire plan's one link pin failing. Release 1.2 ran them on dir_bank-r7 and
boyle_dir-r17, release 1.1 on dir_bank-r7 and boyle_dir-r16, and release 1.0 on dir_bank-r7 and
boyle_dir-r11, each with only the channel item failing (Sign-off runs).

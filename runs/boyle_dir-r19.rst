boyle_dir-r19: wire plan of the top's long nets
================================================

Cause
-----

The release layout (run boyle_dir-r17 with partition run dir_bank-r7) holds 16,089 cells named by
design or timing repair at the top. The cell census counts 15,406 of them as repair and the other 683
under the scan_en and test_mode trees, which repair buffered like any other net. The routing stage's
design repair reported few violations but inserted most of these buffers::

    [INFO RSZ-0034] Found 14 slew violations.
    [INFO RSZ-0037] Found 830 long wires.
    [INFO RSZ-9972] Found 9289 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 9716 buffers in 9340 nets.

Every repair buffer was traced back through other repair buffers to the driver that the netlist had
before repair, and forward to the loads that net had. The 16,089 buffers sit on 4,775 such nets. The
stage of each buffer is the first of 3_place.v, 4_cts.v, 5_route.v and 6_final.v that holds its name:
6,152 came from placement, 221 from the clock stage, 9,716 from the routing stage (the logged count
exactly) and none later. The length is the half-perimeter of the driver and load pins, and the routed
length is the wire of all the net's pieces in 6_final.def. Slew is the worst at any original load at
SS, and the delay runs from the driver's input pin (zero for a port) to the farthest load, summing the
worse edge of each wire and buffer. With the buffers, both come from sign-off's SS extraction on
6_final.def. Without them, every repair buffer was removed in a scratch OpenROAD session and each
original net was estimated by placement with the RC of the layer that carries most of its routed wire
(``set_wire_rc -signal -layer``, then ``estimate_parasitics -placement``), so those figures are
placement estimates and not extractions. The constraints are the top's functional SDC, for its driving
cells and output loads, with the case analysis on scan_en and test_mode lifted so that both trees carry
a slew.

.. list-table::
   :header-rows: 1

   * - class
     - nets
     - buffers (placement / clock / routing / later)
     - area (um2)
     - length median / max (um)
     - routed median / max (um)
     - main layer
     - typical driver
     - slew with, median / worst (ps)
     - slew without, median / worst (ps)
     - delay with, median / worst (ps)
     - delay without, median / worst (ps)
   * - request link
     - 418
     - 1,822 (642 / 31 / 1,149 / 0)
     - 150.2
     - 117 / 336
     - 126 / 379
     - M4
     - INVx1
     - 48 / 105
     - 350 / 1325
     - 194 / 490
     - 215 / 622
   * - result link
     - 640
     - 3,503 (1,394 / 81 / 2,028 / 0)
     - 285.3
     - 159 / 553
     - 178 / 602
     - M4
     - dir_bank
     - 51 / 72
     - 291 / 2783
     - 639 / 953
     - 494 / 1449
   * - crossbar port
     - 98
     - 232 (97 / 2 / 133 / 0)
     - 18.7
     - 75 / 172
     - 81 / 177
     - M3
     - INVx1
     - 44 / 64
     - 122 / 419
     - 111 / 298
     - 82 / 224
   * - data-array command
     - 40
     - 267 (120 / 10 / 137 / 0)
     - 20.7
     - 286 / 473
     - 323 / 479
     - M4
     - INVx1
     - 39 / 93
     - 662 / 1171
     - 320 / 497
     - 351 / 552
   * - owner recall
     - 49
     - 269 (147 / 0 / 122 / 0)
     - 19.7
     - 220 / 387
     - 221 / 393
     - M5
     - INVx1
     - 52 / 81
     - 522 / 635
     - 239 / 306
     - 287 / 347
   * - register port
     - 66
     - 96 (33 / 0 / 63 / 0)
     - 7.1
     - 75 / 83
     - 75 / 83
     - M5
     - BUFx2
     - 45 / 84
     - 130 / 231
     - 100 / 167
     - 76 / 158
   * - scan enable tree
     - 1
     - 678 (325 / 0 / 353 / 0)
     - 68.0
     - 719 / 719
     - 10168 / 10168
     - M3
     - port
     - 59 / 59
     - 184384 / 184384
     - 1920 / 1920
     - 59178 / 59178
   * - test_mode tree
     - 1
     - 5 (4 / 0 / 1 / 0)
     - 0.4
     - 270 / 270
     - 273 / 273
     - M2
     - INVx1
     - 59 / 59
     - 1015 / 1015
     - 278 / 278
     - 411 / 411
   * - scan chain
     - 112
     - 758 (364 / 7 / 387 / 0)
     - 59.7
     - 289 / 532
     - 302 / 559
     - M5
     - dir_bank
     - 46 / 72
     - 574 / 1634
     - 503 / 1033
     - 409 / 1013
   * - credits and bank resets
     - 29
     - 255 (117 / 4 / 134 / 0)
     - 20.7
     - 226 / 682
     - 259 / 1855
     - M4
     - INVx1
     - 47 / 71
     - 467 / 3840
     - 494 / 847
     - 438 / 1562
   * - clock-gate enable
     - 23
     - 86 (17 / 16 / 53 / 0)
     - 7.8
     - 101 / 170
     - 107 / 221
     - M7
     - AND4x1
     - 53 / 63
     - 177 / 1130
     - 218 / 484
     - 142 / 592
   * - top logic, local
     - 3,298
     - 8,118 (2,892 / 70 / 5,156 / 0)
     - 660.8
     - 38 / 359
     - 42 / 560
     - M5
     - SDFHx1
     - 49 / 89
     - 125 / 1688
     - 134 / 691
     - 130 / 851
   * - total
     - 4,775
     - 16,089 (6,152 / 221 / 9,716 / 0)
     - 1319.1
     -
     -
     -
     -
     -
     -
     -
     -

Request links to banks 0, 4 and 6, which sit against the spine, were hardly buffered:

.. list-table::
   :header-rows: 1

   * - class
     - bank 0
     - bank 1
     - bank 2
     - bank 3
     - bank 4
     - bank 5
     - bank 6
     - bank 7
   * - request link
     - 0
     - 43
     - 86
     - 91
     - 1
     - 86
     - 30
     - 81
   * - result link
     - 82
     - 82
     - 82
     - 82
     - 82
     - 82
     - 66
     - 82

The scan enable tree's row without buffers joins its 4,718 loads into a single net, so it shows only
that the tree cannot do without buffers. Two thirds of the nets are the top logic's own, with a median
length of 38 um, and 5,156 of the routing stage's buffers sit on them.

To see what the routing stage itself added, a second scratch session removed only the routing-stage
buffers and kept those from placement and the clock stage, again estimated by placement on each net's
main layer. Of the 4,615 nets that the routing stage buffered, 3,583 then have a sink slew above the
71.263 ps edge that RSZ-9976 names among the hardened blocks, but only 18 exceed 200 ps and one exceeds
288 ps, the 320 ps Liberty limit less the 10% margin:

.. list-table::
   :header-rows: 1

   * - class
     - nets
     - routing-stage buffers
     - slew without them, median / worst (ps)
     - over 100 ps
     - over 150 ps
     - over 200 ps
     - over 288 ps
   * - request link
     - 417
     - 1,149
     - 104 / 231
     - 247
     - 36
     - 9
     - 0
   * - result link
     - 640
     - 2,028
     - 96 / 245
     - 268
     - 15
     - 1
     - 0
   * - crossbar port
     - 94
     - 133
     - 76 / 122
     - 7
     - 0
     - 0
     - 0
   * - data-array command
     - 39
     - 137
     - 97 / 136
     - 17
     - 0
     - 0
     - 0
   * - owner recall
     - 49
     - 122
     - 86 / 107
     - 5
     - 0
     - 0
     - 0
   * - register port
     - 59
     - 63
     - 80 / 115
     - 8
     - 0
     - 0
     - 0
   * - scan enable tree
     - 1
     - 353
     - 251 / 251
     - 1
     - 1
     - 1
     - 0
   * - test_mode tree
     - 1
     - 1
     - 94 / 94
     - 0
     - 0
     - 0
     - 0
   * - scan chain
     - 111
     - 387
     - 97 / 190
     - 48
     - 2
     - 0
     - 0
   * - credits and bank resets
     - 29
     - 134
     - 90 / 140
     - 11
     - 0
     - 0
     - 0
   * - clock-gate enable
     - 23
     - 53
     - 86 / 177
     - 9
     - 1
     - 0
     - 0
   * - top logic, local
     - 3,152
     - 5,156
     - 83 / 316
     - 724
     - 73
     - 7
     - 1
   * - total
     - 4,615
     - 9,716
     - 87 / 316
     - 1345
     - 128
     - 18
     - 1

With every buffer in place, the worst slew at any sink on sign-off's extraction is 121 ps (on
load_slew17265/A, the pin that RSZ-9976 reports at 105.9 ps). The routing stage's buffers are therefore
the built-in crosstalk cure at work and not slew repair, which agrees with the 14 buffers that the probe
inserted with the cure turned off.

The routing stage also buffered again most of the nets on which placement had rebuffered for setup:

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - rebuffer cells from placement
   * - holding rebuffer cells from placement
     - 2,197
     - 3,775
   * - of those, buffered again by the routing stage
     - 2,042
     - 3,580

3_place.v holds 3,775 cells named rebuffer, more than the 423 that 3_place.log gives for setup repair,
and the netlist does not tell which placement step placed each of them, so the table counts all of
them. The 2,504 buffers that setup repair removed at placement cannot be placed on nets, because no
netlist between design repair and setup repair is kept. Neither the global-route parasitics nor the
10% slew margin that the routing stage's repair used were reproduced. The delays on unbuffered nets
use the placement estimate on one layer, which leaves out vias and detours. Of the 6,537 repair cells
in 3_place.v, 6,152 remain in the final netlist, and the 385 that later stages removed are not followed
further.

The measurement is ``scripts/repair_nets.tcl`` (run three times with ``REPAIR_KEEP`` set to ``all``,
``none`` and ``placement``, each writing a TSV) and ``scripts/repair_nets.py``, which joins the three
TSVs into the tables above and fails on any row it cannot read.

Fix
---

The plan is derived in Top floorplan, section "Wire plan". The bank links get layers before
timing-driven placement, BUFx4f repeaters at the driver and at equal steps after placement, and a
repair round that mends only the links over 150 ps, with the plan's repeater alone. The router's
edge rule near hardened blocks is turned off, and hold repair may use the kit's HB delay cells. Run
r19 is the top of release 1.3 (commit 298dd1c), with the partition of run dir_bank-r7, which the
release rebuilt byte for byte.

Trials
------

Each trial ran the top from synthesis to its final stage on the partition views of release 1.2,
with the flow's own parasitics. Run r19 reused nothing from the trials.

=====  ===============================================  =======  ========  =========  =========
Trial  Change                                           Cells    Area um2  Setup SS   Hold FF
=====  ===============================================  =======  ========  =========  =========
r17    release 1.2                                      34,718   4,556.8   +64.9      +13.1
a      every top net 150 ps in the constraints          27,529   3,658.0   +11.5      +8.4
b      edge rule off, links on pairs every 195 um       25,327   3,810.8   +44.8      +13.0
c      first repeater at the driver, 185 um             stopped  -         -          -
d      every link on M4 to M7, slew repair in the       25,368   3,805.6   +41.8      +8.5
       repair round
d2     d with the repair round keeping its parasitics   25,472   3,813.2   +41.6      +13.2
e      d2 with every net held to 150 ps in the round    stopped  -         -          -
f      layers before placement, split by bank, links    26,384   3,833.4   +0.1       +13.1
       held to 150 ps in the round
g      f with the plan's repeater alone in that round   26,394   3,851.2   +51.2      +13.1
h      g with HB delay cells free for hold repair       25,868   3,821.0   +60.3      +13.2
i      h with BUFx6f every 160 um on bank 3, links      26,219   3,864.5   +47.2      +11.3
       aiming at 120 ps in the round
j      h with links aiming at 120 ps in the round on    26,113   3,850.3   +57.6      +13.1
       LVT BUFx4f to BUFx12f, repeaters resizable
=====  ===============================================  =======  ========  =========  =========

Slacks are in ps, from the final stage's own extraction, and trial a's are from its placement stage,
where it was stopped. Trial c was stopped in detailed routing and trial e after its repair round.

Trial a put ``set_max_transition 150`` into the constraints, and placement repaired 1,049 slew
violations on estimates that overstate the top's sparse wires (4,750 more cells at placement than
r17), so no slew limit under the cells' own was set before the routes. Trial b left 10 load pins
over 320 ps in its final extraction, among them partition pins of bank 7, because a link's own
driver (often an INVx1) drove a whole step of wire. Trial c's pair split failed at the pin bands
(review row W1). Trial d routed clean but lost 4.7 ps of hold at FF between its repair round and the
final extraction, because the round read the constraints again after the parasitics, which times the
ports wrongly until the parasitics are read again. Its planned stages carried 34 to 40 fF for about
140 um and reached 220 to 280 ps, since packed links have 30% to 50% more capacitance per micron than
release 1.2's sparse wires and the shared M4 and M6 tracks made them detour. Trial e held every net
to 150 ps in the round and buffered 2,877 nets. In trial f the round mended 436 links with BUFx2
buffers of about 100 ps each, and a result link of bank 3 met setup by 0.1 ps in the flow and missed
it by 10.2 ps at sign-off (``--only slack``). Trial g mended the same links with BUFx4f. Trial h
let hold repair use the kit's HB delay cells, which the platform bars elsewhere, and needed 664 hold
buffers against 1,436. Sign-off (``--only`` slack, clocks, electrical, routing, IR, power,
placement, macros and grid) passed on trial h, with setup +40.2 ps at SS and hold +10.8 ps at FF, but
13 pins of the planned links read over 150 ps on its extraction, up to 183.6 ps, where the flow's own
extraction read at most 167.1 ps and on repeater inputs up to 52.7 ps less (median 0.2 ps more).
Trial i gave bank 3's longest links BUFx6f every 160 um and had the round aim at 120 ps, which added
641 buffers and cost 13 ps of setup and 1.9 ps of hold in the flow. Trial j kept BUFx4f, aimed at 120
ps and let the round size repeaters up or add LVT BUFx4f to BUFx12f. Its sign-off (``--only slack``)
read setup +47.6 ps at SS and hold +10.9 ps at FF, and one link pin over 150 ps (155.4 ps). Run r19
is trial j's flow.

Hold margin
-----------

The flow repairs hold to a margin on its own parasitics, and sign-off extracts the layout again.
``make checks.hold_gap`` compares the two at the 50 endpoints with the least hold slack at FF in
sign-off's table, in both modes:

=======================  =====  ======  ======  =====  =====
Layout                   Least  Median  Mean    p90    Most
=======================  =====  ======  ======  =====  =====
r17 (release 1.2)        0.0    2.6     2.2     3.1    5.1
trial f                  0.0    1.8     1.9     3.1    7.0
r19 (release 1.3)        -0.7   0.5     1.0     1.8    10.1
=======================  =====  ======  ======  =====  =====

Gaps are the flow's slack less sign-off's, in ps. Both modes gave the same endpoints and gaps on r17
and trial f, and on r19 the functional mode's median is 0.6 ps and its least -0.2 ps. On r19 the
largest gap is a scan input (``u_slice_time.reported_mts[6]``) that the flow reads at +20.9 ps and
sign-off at +10.9 ps, the top's worst hold at FF.
On trial f the largest gap (7.0 ps) falls on an endpoint whose flow slack is 17.5 ps, and the
endpoints at the margin have gaps of 3.1 ps or less. The 5 ps that the margin keeps at sign-off plus
the largest gap gives 12 ps, and 10.5 ps (release 1.2's sign-off hold at FF) plus the 90th percentile
gives 13.6 ps. The margin stays at 13 ps, which kept sign-off's worst hold at FF at 10.8 ps on trial
f and 10.9 ps on r19, no worse than release 1.2. On r19, 10.5 ps plus the 90th percentile gap gives
12.3 ps, and a margin that covered the largest gap would pad every endpoint near 13 ps for one that the
flow already reads 8 ps above it.

Partition
---------

The partition (run dir_bank-r7) holds 24,368 cells against 19,677 synthesized. Its census gives
3,663 rebuffers, 217 fanout buffers and 65 slew buffers from repair, 669 hold buffers, 335 in the
scan enable tree, 234 clock tree cells and 100 port buffers. Its logs have no message of the
router's edge rule (the partition holds no hardened block), and design repair found 36 slew and 286
fanout violations at placement. The rebuffers come from timing-driven placement and setup repair of a
block that started 216 ps short at placement. Its sign-off extraction gives M3 41 ohm/um and 0.171
fF/um and M5 24 ohm/um and 0.174 fF/um on nets of 30 um or more, within a fifth of the platform's
estimate, so the partition's estimates do not overstate its wires as the top's did. The same cause
explains at most its 65 slew buffers, so the partition is unchanged.

Result
------

The release 1.3 run rebuilt trial j's top byte for byte and signed it off (Sign-off runs, section
"Release 1.3"). Before and after, on the same bench workload for power:

==============================  ==================  ==================
Figure                          r17 (release 1.2)   r19 (release 1.3)
==============================  ==================  ==================
Top cells                       34,718              26,113
Top cell area                   4,556.8 um2         3,850.3 um2
Repair cells                    15,406              6,432
Planned repeaters               -                   1,530
Hold buffers                    1,214               664
SLVT share of the top           17.8%               12.0%
Setup, SS, sign-off             +43.8 ps            +47.6 ps
Hold, FF, sign-off              +10.5 ps            +10.9 ps
Top cells' power, TT            13.68 mW            13.45 mW
  internal                      9.82 mW             9.54 mW
  switching                     3.71 mW             3.82 mW
  leakage                       0.139 mW            0.091 mW
Top power with partitions       248.7 mW            248.4 mW
Drop, VDD / VSS                 1.86% / 1.71%       1.62% / 1.91%
Port-register skew, SS          29.5 ps             36.6 ps
Flat hold, FF                   +11.8 ps            +10.4 ps
Flat skew, SS / FF              68.2 / 44.2 ps      67.0 / 50.4 ps
Spine gcells over, placement    913                 319
Spine gcells over, routing      1,547               421
==============================  ==================  ==================

The repair cells fell to 42% of release 1.2's, under the target of half. Area fell by 15.5%. Power
fell by 1.6% on the top's own cells and by 0.1% with the partitions. The clock network draws 8.80 mW
of the top's 13.45 mW in both runs, the removed buffers switched little, and switching power rose by
0.11 mW on the longer unbuffered wires. Leakage fell by a third, with fewer cells and fewer SLVT ones.

Not met or worse than release 1.2, and not repaired: one link pin over the plan's 150 ps (155.4 ps on
sign-off's extraction), the drop on VSS (1.91% against 1.71%), the port-register skew (36.6 against
29.5 ps), the flat skew at FF (50.4 against 44.2 ps) and the flat hold at FF (+10.4 against +11.8 ps,
now an output port of the top). Each is within its limit. The other top nets are not bounded under
the cells' 320 ps, and noise from neighbouring wires is not analyzed.

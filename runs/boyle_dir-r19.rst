boyle_dir-r19: design repair buffers at the top
===============================================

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

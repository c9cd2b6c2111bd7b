boyle_dir-r7: registered return heads, routed and final
=======================================================

The top was synthesized from RTL 43ff2be and placed with the partition's final views (chains stitched
by clock group, 225.6 ps of clock insertion in the SS view and 146.0 ps in the FF view), copied into
``build/boyle_dir/views`` together with the partition's stream. Placement figures are at SS with
placement parasitics. Tree figures are after setup and hold repair with propagated clocks. Final
figures use the extracted parasitics at SS and FF. The clock figures over both levels come from the
project's flat timing check on the final netlists and parasitics of both levels.

Cause and fix
-------------

With the registered heads the response select reads eight heads, but the placer did not always keep a
bank's head beside its backing entries. On the r6 flow bank 3's entries stood at y = 56 um and its head
at y = 241 um, so the head's input select drew the link and both entries along the spine. Three ways of
holding the return buffers in bands of the spine were tried and dropped:

===========================================================  ===========  ======================
Bands                                                        Placed WNS   Edges short of tracks
===========================================================  ===========  ======================
Each bank's whole return buffer where its link arrives       -201.5 ps    333
Entries and head's input select there, heads free            +67.8 ps     2,727
Entries there, all eight heads in one band at mid height     -125.3 ps    9,828
===========================================================  ===========  ======================

With the heads in the bands the pop from the response select closes its loop through a head across
the spine. With the heads free they gathered around y = 330 um, above the response pins, and in one
band they packed the select into the middle of the spine. Without bands six of the eight banks keep
their entries and head within a few microns. Banks 2 and 3 do not (bank 3's entries spread from
y = 65 to 387 um).

The south channel overflowed at its west end (443 gcells) because the recall and register port wires
ran along it with the links of banks 2 and 3. Those ports now take the west edge below the requests
(y = 2 to 40 and 44 to 88 um), and the south channel has no gcell over capacity. The global router
now holds back a fifth of each layer instead of a quarter, which took the placed layout from 919
gcell edges short of tracks to none. A later placement of the same flow has 8.

Detailed routing first stopped with 1,544 partition pins out of reach. The partition's pins lie on its
own M4 tracks, but at the planned row heights they fell half a pitch off the top's. Each bank is now
lowered onto the top's M4 tracks (by up to 46 nm), and the scripts that find the channels take each
row's lowest bottom and highest top. The command pins then left 84 markers against the notch, which
the router counts as an obstruction. They now stand 0.1 um back from the notch and are 0.3 um long,
since a 0.4 um pin under the M7 VDD strap at x = 227 um still met the strap's via stack.

The routing stage read the constraints before it propagated the clocks, so every port budget counted
from zero. Its repair chased 230 ps misses on the outputs, added 10,000 cells and ended at -352 ps.
It now reads the constraints after the tree, as the tree and final stages do. Hold repair there
also placed buffers far out on long wires (one stage took 342 ps), so hold is now repaired before
setup, and the setup round rebuffers such wires.

Results
-------

From ``reports/*.metrics``, ``reports/6_final_*.slack`` and the hold-buffer script on the netlists:

=====================  ==============  ==============  ==============  ==============  ==============
Figure                 r6, tree        r7, placed      r7, tree        r7, routed      r7, final
=====================  ==============  ==============  ==============  ==============  ==============
WNS at SS (ps)         +4.1            +38.2           +21.1           -108.5          +66.0
TNS at SS (ps)         0               0               0               -118.9          0
Hold at FF (ps)        -3.0            +1.8            +5.5            +5.4            +5.1
Cells                  29,658          22,532          24,998          27,689          27,689
Cell area (um2)        4,116           3,301           3,639           3,980           3,980
Hold buffers           7,259 (15.1%)   0               1,862 (4.2%)    4,553 (9.4%)    4,553 (9.4%)
Edges short of tracks                  8               1               1
Router markers                                                         0               0
=====================  ==============  ==============  ==============  ==============  ==============

The routed figure is at global-route estimates after detailed routing, where one path into
``u_dispatch.link_data[486]`` ran through a BUFx2 that drives 49 fF. With extracted parasitics the
final stage reads::

    ss: setup_wns_ps 66.0  setup_tns_ps 0.0  hold_wns_ps 9.4   hold_tns_ps 0.0
    ff: setup_wns_ps 295.2 setup_tns_ps 0.0  hold_wns_ps 5.1   hold_tns_ps 0.0

The worst setup paths run from ``xrs0_ready`` into the enable of ``u_response0``'s head gate and from
bank 0's head into ``u_response1.out_data``. The worst hold paths at FF are the register port inputs.
The repair round (``eco.tcl``) was run once on the routed layout. On its own extraction it found no
setup miss and padded 210 ends for hold, so its result was not used and the final stage reads the
routed stage. The routed repair padded every end within the 5 ps hold margin (7 ends failed, 2,689
buffers), which takes the top to 9.4% of cell area against the 10% limit. Over both levels it is
1.85%.

The stream merge found layout for every cell and wrote 17.3 million via shapes. Outside the
partitions the top holds via shapes on every via layer from V1 to V6.

Clock
-----

Arrivals without derate over both levels, from the flat timing check on the final layout:

====================================  ==================  ==================
Sinks                                 SS (ps)             FF (ps)
====================================  ==================  ==================
Partition clock ports                 301 to 343          170 to 205
Partition flops                       524 to 581          307 to 357
SRAM clock pins                       499 to 544          295 to 333
Top flops                             487 to 606          259 to 357
Skew over both levels (limit 100)     118.7               98.9
Latest derated arrival (limit 595)    636.0               375.3
Sinks over 595 ps, derated            9,656 of 41,923     0
====================================  ==================  ==================

The early end is the early output tap (the ingress ready registers at 487 ps), 12 ps below the
earliest SRAM pin. The late end is ``u_response0``, whose two gates' trees are later than the target
without any padding: a band tap of three stages, one 127 ps stage out to the gate's buffer, the gate
and four leaf levels for 197 flops spread along the response pins. The insertion misses at SS
because the trunks reach the partition ports at 301 to 343 ps (planned 260 ps) and the partition adds
225.6 ps (planned 220 ps), and the matching pads every group towards the latest bank.

One run (r7b, built in a folder of its own) tried 30 um gate bands in place of 60 um:

====================================  ==================  ==================
Figure                                60 um bands         30 um bands
====================================  ==================  ==================
Skew at SS / FF (ps)                  118.7 / 98.9        101.6 / 90.5
Latest derated arrival at SS (ps)     636.0               650.8
Sinks over 595 ps at SS               9,656               23,849
Final WNS at SS (ps)                  +66.0               +87.7
Final hold at FF (ps)                 +5.1                +1.2
Hold buffers                          9.4%                8.3%
====================================  ==================  ==================

The narrower bands shorten the late gates' trees, but the whole tree moved 15 to 30 ps later and hold
at FF kept only 1.2 ps, so the 60 um bands stay.

Failed and not run
------------------

The SS insertion and the SS skew fail their limits. Banks 2 and 3 keep their entries apart from their
heads. Global routing after placement leaves 8 gcell edges short of tracks (tightest at x = 5,
y = 295 um), and after the tree one edge, which detailed routing cleared. The flat timing check's
setup and hold items fail on every port path (-392 and -426 ps at SS) because the check reads the
constraints before it propagates the clocks, so its port budgets count from zero. Its insertion and
skew items do not depend on that. No typical parasitics were extracted, since the flow has one set of
extraction rules and the FF file is a copy of the SS one. Sign-off, the floorplan check, the scan
shift run and the equivalence check of the top were not run.

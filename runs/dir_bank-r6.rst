dir_bank-r6: scan chains stitched by clock group
================================================

The partition RTL at 38743d3 (recall depth 20, 4,667 scan flops) was taken from synthesis to
the final database, stream and the SS, FF and TT views with the stitcher of the flow library
changed. Floorplan, tree and routing settings are those of dir_bank-r5. To separate the
stitcher from the RTL, the same RTL was also run to the final database with the previous
stitcher (``build/dir_bank/before``).

Cause and fix
-------------

In dir_bank-r5 hold repair added 2,332 buffers, nearly all on scan inputs. The chains were
ordered by location alone, so consecutive flops of a chain often hung on different clock gates.
The partition has 26 gated clock nets of 89 to 121 flops each and 1,713 ungated flops, and on
the previous stitcher 2,925 of the 4,661 links between flops changed clock group.

The stitcher now keeps the stripes and the serpentine, but within each stripe it takes the
flops one clock group at a time, the group being the output net of the driving clock gate. The
groups follow their mean position along the stripe, each entered from its end nearer to the
flop before it. Stitching runs after the first placement, before the tree, so the gated nets of
the RTL's clock gates are the groups. The stage log gives the group changes of each chain::

    scan: chain 0 on core_clk has 777 flops, 34 clock group changes, 5218 um between flops
    scan: chain 1 on core_clk has 778 flops, 51 clock group changes, 6667 um between flops
    scan: chain 2 on core_clk has 778 flops, 11 clock group changes, 3414 um between flops

Hold repair after the tree then found 202 failing endpoints where it had found 1,705::

    [INFO RSZ-0046] Found 202 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 335 hold buffers.

Results
-------

Setup is at SS and hold at FF. The final column has the extracted parasitics, the others as in
dir_bank-r5. Hold buffers are counted in the final netlist by the project's hold-buffer check.
Scan wire is the sum of the Manhattan distances between consecutive flops of every chain, on
the final placement.

==========================  ==============  ==============  ==============
Figure                      r5 (fc0bf67)    old stitcher    r6
==========================  ==============  ==============  ==============
Hold buffers                2,332           2,484           410
Share of cell area          4.5%            4.94%           0.86%
Group changes on chains                     2,925           150
Scan wire                                   12,133 um       22,754 um
Routed wire                                 237,620 um      249,696 um
WNS, final (ps)             32.9            21.0            27.3
TNS, final (ps)             0               0               0
Hold at FF, final (ps)      8.9             4.6             6.7
WNS, route (ps)             18.4            11.5            6.3
Cell area, final            4,014 um2       3,977 um2       3,815 um2
Utilization, final          54.5%           54.0%           51.8%
Overflow edges              71              49              48
==========================  ==============  ==============  ==============

Hold buffers fell by 2,074 on the same RTL, and cell area by 162 um2. The scan wire is almost
twice as long, because a stripe is crossed once for each group that spans it, but it adds 5% to
the routed wire, and the gcell edges over the router's reserve stay at 48 (49 before). Detailed routing ended with no violations.
Utilization is now 51.8%, within the floorplan check's band of 50 to 58% but 2 points under the
specification's target of 54%. The outline was not resized.

Misses and what was not run
---------------------------

The partition's floorplan check passes on ``3_place.odb`` (22 items). The partition's scan
shift run failed to compile, because its testbench connects a ``res_ready`` port that the
partition does not have, so the new chain order was not shifted in simulation. It was checked
only by the floorplan check's chain trace (six chains of 777 and 778 flops, one clock each,
no synchronizer stage). The sign-off checks, flat timing with the top, the equivalence check
and the repair round were not run. The top was not rebuilt with the new stitcher.

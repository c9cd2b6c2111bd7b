boyle_dir-r8: scan enable tree, output tap advance and west spine supply
========================================================================

The top was rebuilt from RTL 43ff2be with the partition views of r7 (``build/boyle_dir/views``),
from the floorplan to the stream. The final stage read the repair round (``eco.tcl``). Sign-off on
the r7 layout had failed three items, and each has its own fix.

Cause and fix
-------------

Sign-off found 35 pins over the 320 ps slew limit at SS, all of them scan enables::

    fail slew/func/SS: 35 pins over; worst g_link[2].u_return.head_data[53]$_DFF_P_/SE 0.6272 ns

The functional constraints hold ``scan_en`` and ``test_mode`` by case analysis. The held nets get no
parasitics, so freeing the ports alone still showed design repair a clean net. Timing repair also
saw no slew there and took buffers back out of the tree. The placement stage now frees both ports,
estimates their nets again and repairs them after timing repair, and then marks the buffers and
inverters from both ports, with their nets, dont_touch. A repair in the routing stage was tried and
dropped, because on global-route parasitics it buffered 11,805 nets and took the top to 39,278
cells.

The port-register window is 62.5 ps. The early output tap ran 50 ps ahead of the matching target,
and the ingress ready registers, which take that tap, came 74 ps below the mean at SS::

    fail port_skew/func/SS/core_clk: 0.074269 ns (at most 0.0625), u_ingress0.ready$_SDFF_PP0_/CLK at 0.4798, mean 0.5541

The advance is now 25 ps. The response outputs still meet their budget when it is counted from the
clock port (479 ps against 490 ps at the planned insertion).

The VDD drop reached 2.94% at the west edge of the spine (x = 1.3 um). The signoff voltages show
3.6 mV lost in the grid and 17 mV along the M1 and M2 rails over the 20 um to the spine's VDD strap.
One more VDD strap (0.288 um, x = 9.4 um) now stands halfway. Two wider layouts failed global routing
in the spine between y = 238 and 325 um: a VDD and VSS pair at x = 3.3 and 8.3 um, and a single
0.544 um VDD strap at x = 3.3 um (this strap routed in one placement and failed in the next). The
M9 straps did not change, so the regenerated ``bumps.toml`` is the same as before. The final stage
now runs its own static analysis at SS from the bump feed points, with M8 and M9 given the extraction
rules' resistance. The same analysis on the r7 layout read 4.54% where signoff read 2.94%.

Results
-------

=============================  ==============  ==============
Figure                         r7, final       r8, final
=============================  ==============  ==============
WNS at SS (ps)                 +66.0           +54.1
Hold at SS (ps)                +9.4            +21.9
WNS at FF (ps)                 +295.2          +279.3
Hold at FF (ps)                +5.1            +7.7
Cells                          27,689          28,137
Cell area (um2)                3,980           4,020
Router markers                 0               0
Early output tap at SS (ps)    485.1           513.5
Drop, final-stage estimate     4.54% / 2.85%   1.69% / 2.61%
(VDD / VSS, SS)
Test-net pins over 320 ps      35 at SS        0 at SS and FF
=============================  ==============  ==============

The slew count for r8 comes from the flow's own check on the final database with the extracted
parasitics and the case analysis lifted. From ``reports/6_final_*.slack``::

    ss: setup_wns_ps 54.1  setup_tns_ps 0.0  hold_wns_ps 21.9  hold_tns_ps 0.0
    ff: setup_wns_ps 279.3 setup_tns_ps 0.0  hold_wns_ps 7.7   hold_tns_ps 0.0

The routed stage met hold at FF by 6.3 ps on global-route estimates but missed it by 3.6 ps after
extraction, on ``xrs1_data[86]`` from ``u_response1.out_data[86]``. The repair round then added 482
hold buffers and rerouted with no marker, and the final stage reads that round. Global routing
finished without overflow, but 3,963 gcells of the spine stand over the adjusted capacity in
``reports/5_route.channels`` (215 in r7).

Failed and not run
------------------

Four functional pins at SS and three at FF remain over the 320 ps limit (worst ``rebuffer2911/A`` at
481 ps). Each sits on a single wire of about 50 fF that the router detoured through the crowded
spine between y = 262 and 353 um. Sign-off was not run on this layout, so the port skew at SS, TT and
FF, the slew at TT and the signoff drop are not measured. The hold-buffer share was not counted.

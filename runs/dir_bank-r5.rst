dir_bank-r5: new bank RTL through to the final database
=======================================================

The bank RTL at fc0bf67 (recall depth 21, six scan chains, three result credits, registered link
inputs, outputs from flops) was taken from synthesis to the final database, stream, views and
parasitics, with every signal pin in one M4 band at the foot of the east edge. Synthesis gave
20,017 cells and 4,813 registers. The outline was sized on a trial run 80.892 um wide to 54% of
the rows after routing, which gives 79.974 um, as the floorplan document derives.

Utilization is now counted over the rows less the blocked gaps, as the specification's placeable
area is. The earlier runs counted it over the core less the arrays, so their figures in the table
of runs are 4 to 6 points lower than the same layout would give now.

Clock tree
----------

The first tree, built on the RTL at ec493dd (4,522 flops) with RVT buffers and a skew bound of
25 ps, reached 337 to 352 ps at SS before routing, in seven or eight levels from the clock pin at
the foot of the edge. LVT buffers of the same sizes take five or six levels, and SLVT ones gave
154 to 188 ps after routing without a driver on the clock port, well short of the plan's 220 ps.
The arrays were first hung on a tree net one level above their nearest flops, as in dir_bank-r4, and then came
about 10 ps after those flops, because the 25 fF array pin slowed the branch it sat on. Each array
now has a buffer of its own, with size and tree level chosen for a lead of 35 ps over its 24
nearest flops, and the branch keeps its flops. A skew bound of 25 ps gave 19 ps in the tree and
32 ps among the flops after routing. A bound of 20 ps gave a tree of the same depth with 12 ps,
and 24 ps after routing, so the bound is 20 ps.

::

    clock: u_arrays.g_half\[0\].u_tag.u_macro taps clknet_3_1_0_core_clk through BUFx12_ASAP7_75t_SL, 36.2 ps ahead
    clock: u_arrays.g_half\[0\].u_time.u_macro taps clknet_3_1_0_core_clk through BUFx8_ASAP7_75t_SL, 32.9 ps ahead

Before routing the tree builder gave 218 to 230 ps at SS.

Arrivals after routing, from the extracted parasitics without derates and without a driver on
the clock port, as the timing views see them:

=======================================  ==============  ==============
Figure (ps)                              SS              FF
=======================================  ==============  ==============
Flop arrival, min to max (mean)          177.2 to 201.2  111.9 to 130.0
                                         (186.9)         (121.5)
Flop spread                              24.0            18.1
Array lead over its 24 nearest flops     32.2 to 37.8    17.1 to 19.2
Spread over flops and arrays             48.7            27.4
Clock gates                              76.3 to 121.7   51.5 to 81.3
=======================================  ==============  ==============

With the BUFx4 driver of the functional constraints on ``core_clk`` the flops sit at 209 to 233
ps at SS (mean 220).

Results
-------

=============  ===========  ===========  ===========  ===========
Figure         3_place      4_cts        5_route      6_final
=============  ===========  ===========  ===========  ===========
WNS (ps)       -2.3         23.6         18.4         32.9
TNS (ps)       -5.9         0            0            0
Hold (ps)      18.8         9.9          10.3         8.9
Cells          23,434       25,217       25,996       25,996
Cell area      3,783 um2    3,948 um2    4,014 um2    4,014 um2
Utilization    51.3%        53.6%        54.5%        54.5%
SLVT share     22.0%        15.2%        14.8%        14.8%
=============  ===========  ===========  ===========  ===========

The placement column has ideal clocks, the tree and route columns placement and global-route
estimates, and the final column the extracted parasitics with SS for setup and FF for hold
(25.0 ps of hold at SS). Detailed routing ended with no violations. No gcell edge is over its
capacity, while 71 edges are one or two tracks over the capacity less the 25% reserve of the global
router, which the table of runs counts as overflow, as for dir_bank-r4. A reserve of 15% still
left 10 such edges. Hold repair added 2,332 buffers (181.7 um2, 4.5% of the cell area), nearly all on the
scan inputs of the recall-buffer entries, whose clock gates put neighbouring flops on different
branches.

The sign-off checks slack, electrical and clocks were run on the final DEF:

::

    PASS  electrical   13 of 13 items passed, 108 s
    PASS  slack        36 of 36 items passed, 108 s
    PASS  clocks       10 of 10 items passed, 257 s
    figures: period_ns=1.25 setup_slack_ns=0.047791 hold_slack_ns=0.006976

The worst setup slack is at SS in the functional mode (47.8 ps) and the worst hold at FF (7.0 ps,
24.2 ps at SS). Shift mode has 3.2 ns of setup and the same hold. The check gives a clock latency
of 211 ps, 24 ps of skew, 13 ps of skew among the registers on port paths and 40 ps of clock slew.

A first pass on an earlier layout failed electrical. The ``scan_en`` net reached 37 scan enable
pins at 0.37 ns against the kit's 0.32 ns, because case analysis had kept it out of design repair,
and ``req_valid``, ``res_credit`` and ``recall_credit`` met logic with no buffer at the port. Design
repair now runs with the case analysis lifted, before placement repair and again after global
routing, and every input is buffered.

Misses and what was not run
---------------------------

The six chains hold 802 and 803 flops, over the 800 of the specification, because the RTL has
4,813 scan flops and six chains carry at most 4,800. The stitching reports it and the project's
floorplan check fails on it. The RTL must shed 13 flops or return to a recall depth of 20.

The repair round (``eco.tcl``) was not needed and not run. Flat timing with the top, the whole
sign-off run, the scan shift run and the four-state run were not run on this layout. The array
timing rests on a typical-only view with the 10% derate.

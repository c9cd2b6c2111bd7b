boyle_dir-r13 to r16: the layout of release 1.1
===============================================

Release 1.1 keeps the 24 um spine (run boyle_dir-r12) and changes the top's layout in five steps, one
run each from r13 to r16. All four runs are on RTL 43ff2be with the partition of run dir_bank-r7, and
all went to GDS with no router marker. r16 is the layout of the release.

========  =======================================================================================
Run       Change
========  =======================================================================================
r13       Bank 0 turned R180, its pins beside the crossbar pins (Top floorplan, section
          "Partitions"). The 42 notch pins end on the notch edge, and the abstract's obstruction is
          cut over each of them (Integration, section "Notch routing trial").
r14       The top's hold repair leaves ends that meet its margin alone.
r15       The outline's obstruction stays on the notch edge and is cut only over the notch pins.
          A third thin M7 strap brings VDD within 1.5 um of the spine's west edge.
r16       Each gate band's spine tap ends in a stage at the centre of its gates.
========  =======================================================================================

r13: hold buffers
-----------------

Turning bank 0 and moving the notch pins left timing as it was, but the top's hold buffers rose from
3,057 (5.27% of the top's cell area, r11) to 3,760 (6.51%). Sorted by the register that each one
feeds, 837 sat in front of the ingress registers (528 on r11), 223 in front of the recall queue
(118) and 147 in front of the command queue (45). One crossbar input of r13 shows the cause::

    Startpoint: xrq0_data[40] (input port clocked by core_clk)
    Endpoint: u_ingress0.head_data[40]$_DFFE_PP_
      ... hold13785 hold13786 hold13787 (tree stage) hold25167 hold25973 (routing stage)
      357.5   data arrival time, FF
       46.9   slack (MET)

Before the routing stage's hold repair this path met hold at FF by 21.7 ps, against a margin of
5 ps, and the repair still gave it two more buffers. That stage reported four ends under the margin
and inserted 2,018 buffers. The router's hold repair by default also pads ends that meet the margin,
to keep slack in hand for the wires to come. The routing stage's repair works on routed estimates,
and the repair round after detailed routing (``6_eco``) repairs whatever extraction still shows, so
the padding buys nothing here. From r14 on, the tree, routing and repair-round stages take the
router's option that keeps hold repair to the ends that miss the margin (``hold_repair_limits`` in
the router's hooks). The hold buffers fell to 1,115 (2.07%).

r14: sign-off
-------------

Sign-off of r14 passed every check up to the mutants but two, and was stopped before the DRC deck::

    FAIL  routing      5 of 6 items passed, 681 s
            fail rules/Metal_Spacing/M4: 1 ... dac_data[0] and obstruction ... at 195.891 199.548 um
    FAIL  ir           1 of 2 items passed, 792 s
            fail drop/VDD: 2.2243 % (at most 2), 15.6 mV at u_response1.out_data[69]$_DFF_P_ (1.539, 347.49)

The floorplan had pulled the outline's own obstruction back by 0.1 um on M4 and M5 so that the
router could reach the notch pins. Sign-off reads the whole six-point outline, so it saw an M4 wire
of ``dac_data[0]`` 0.051 um from the notch edge, where the wide-metal spacing is 0.072 um. From r15 on
the outline's obstruction stays on the edge on every layer and is cut away only over each notch pin,
by that spacing, as the abstract already was, and sign-off's routing check passes.

The drop on VDD sat at the spine's west edge, whose cells hung 9 um of M1 and M2 rail off the
nearest VDD strap (x = 9.54 um). The map of the drop over the spine, by 25 um of height, read 2.0% to
2.2% in the westmost 6 um between y = 250 and 350 um against 0.8% to 1.6% further east. r11 had the
same pattern at 1.63%, so the margin there depended on where the placer put the response and recall
registers. From r15 on a third 0.288 um strap stands at x = 2.04 um. On r15 sign-off's ir check read
1.65% on VDD and 1.68% on VSS (power and ir only, run on the r15 layout in a folder of its own).

r15: clock skew
---------------

The third strap cost routing room near the west edge: the spine's gcells over the router's reserve
rose from 58 to 913 after placement and from 644 to 3,305 after routing, still with no marker after
detailed routing. The placement moved
with it, and flat skew at FF rose from 56.4 to 76.1 ps. The latest flops were the recall buffer's::

    clock_gates_5_3/Y    18 loads   90.7 fF
    clock_gate55/Y       115.2 ps   (BUFx16f, FF, late)
    ...
    u_recall.g_bank[0].stored[27]$_DFF_P_/CLK   340.6 ps

Each gate band's tap ran from the root to the mean height of the band's gates, with trunk stages
spread evenly from the root, so the last stage stood two thirds of the way and one wire of 170 um
carried 21 gate buffers over the band's 60 um. From r16 on the tap ends in one more stage at the
band's centre. On the same placement flat skew fell to 46.6 ps at FF and 69.6 ps at SS.

Results
-------

=============================  ==============  ==============  ==============  ==============  ==============
Figure                         r11             r13             r14             r15             r16
=============================  ==============  ==============  ==============  ==============  ==============
Setup, final, SS (flow)        +65.6 ps        +55.3 ps        +63.5 ps        +50.0 ps        +53.0 ps
Hold, final (flow)             +7.2 ps         +8.2 ps         +5.2 ps         +5.1 ps         +6.3 ps
Top cells, final               36,530          36,140          33,569          34,822          33,484
Top cell area (um2)            4,717.4         4,713.0         4,509.8         4,563.7         4,498.6
Hold buffers                   3,057, 5.27%    3,760, 6.51%    1,115, 2.07%    1,199, 2.20%    1,021, 1.92%
Repair buffers (slew)          15,462          ..              14,450          15,537          14,372
                               (10,884)                        (10,274)        (11,291)        (10,309)
SLVT share of top cells        15.0%           14.8%           14.9%           18.6%           15.4%
Spine gcells over reserve,     17, 564         58, 727         58, 644         913, 3,305      913, 3,370
placement and routing
South exit crossings,          863             793             793             711             711
placement
Flat insertion, SS / FF (ps)   458.6 / 323.6   449.9 / 319.8   451.9 / 315.3   466.1 / 340.6   463.3 / 312.8
Flat skew, SS / FF (ps)        74.0 / 59.8     65.6 / 60.3     67.7 / 56.4     77.0 / 76.1     69.6 / 46.6
Flat hold, FF / SS (ps)        +6.9 / +25.4    +8.2 / +19.4    +5.2 / +25.8    +5.2 / +22.7    +6.2 / +26.5
Flat setup, SS (ps)            +20.0           +20.0           +20.0           +20.0           +20.0
=============================  ==============  ==============  ==============  ==============  ==============

The flow figures come from each run's stage reports, the flat ones from ``make checks.flat_timing``,
the buffer counts from ``make checks.hold_buffers`` and ``make checks.cells``. The r11 exit count is
that run's placed database routed again in a session of its own (run boyle_dir-r12). The spine's
south exit stands at y = 108.6 um from r13 on (89.8 um on r11), because the pin placer put the
lowest request pin higher once bank 0 was turned. r13's repair count was not read before r14
replaced its build. r15 and r16 share their placement, since r16 changes only the tree. Flat setup at SS is the partition's
own worst path in every run.

Sign-off of r16, with the DRC deck, is in ``signoff.rst``.

boyle_dir-r13 and r14: bank 0 turned, notch pins on the edge, hold repair without padding
=========================================================================================

Release 1.1 keeps the 24 um spine (run boyle_dir-r12) and changes three things in the top's layout.
Bank 0 is turned R180, so that its pin band stands at the top of its west edge beside the crossbar
pins and the top logic (Top floorplan, section "Partitions"). The 42 notch pins end on the notch
edge, and the abstract's obstruction is cut over each of them, so that the data array's router can
reach them (Integration, section "Notch routing trial"). Run r13 has these two changes. Run r14 adds
the third, found on r13: the top's hold repair no longer pads ends that already meet its margin.
Both runs are on RTL 43ff2be with the partition of run dir_bank-r7, and both went to GDS.

Hold buffers on r13
-------------------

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
the router's hooks).

Results
-------

=============================  =============  =============  =============
Figure                         r11            r13            r14
=============================  =============  =============  =============
Setup, final, SS (flow)        +65.6 ps       +55.3 ps       +63.5 ps
Hold, final (flow)             +7.2 ps        +8.2 ps        +5.2 ps
Top cells, final               36,530         36,140         33,569
Top cell area                  4,717.4 um2    4,713.0 um2    4,509.8 um2
Hold buffers                   3,057, 5.27%   3,760, 6.51%   1,115, 2.07%
Slew and wire repair buffers   15,462         ..             14,450
Router markers                 0              0              0
Spine gcells over capacity,    17, 564        58, 727        58, 644
placement and routing
South channel crossings,       378, 369       362, 364       362, 364
placement and routing
South exit crossings,          863            793            793
placement
Flat insertion, SS / FF        458.6 / 323.6  449.9 / 319.8  451.9 / 315.3
Flat skew, SS / FF             74.0 / 59.8    65.6 / 60.3    67.7 / 56.4
Flat hold, FF                  +6.9 ps        +8.2 ps        +5.2 ps
Flat setup, SS                 +20.0 ps       +20.0 ps       +20.0 ps
=============================  =============  =============  =============

The flow figures come from each run's stage reports, the flat ones from ``make checks.flat_timing``,
the buffer counts from ``make checks.hold_buffers`` and ``make checks.cells``. The r11 exit count is
that run's placed database routed again in a session of its own (run boyle_dir-r12). The spine's
south exit stands at y = 108.6 um on r13 and r14 (89.8 um on r11), because the pin placer put the
lowest request pin higher once bank 0 was turned. r13 was not taken through sign-off, and its repair
count was not read before r14 replaced its build. Placement is the same in r13 and r14, since the change acts from the tree stage on.

The design rule check, equivalence and the rest of sign-off on r14 are in ``signoff.rst``.

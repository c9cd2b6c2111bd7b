boyle_dir_900-r2: the shipped top's RTL laid out at 1.111 ns
=============================================================

The top RTL of the shipped design, the release RTL with ECO 1's and ECO 2's patches applied (the copy
in ``build/grade900/src``), was synthesized at 1,111 ps and laid out from its floorplan to GDS with
the grade's constraints and the 800 MHz top settings, on the partition of run dir_bank_900-r2
(``make grade900.boyle_dir.final``). Where ECO 1 and ECO 2 were edits of the routed 800 MHz top, the
grade's top is one full build of the patched RTL, so it has no frozen list.

Results
-------

Synthesis gave 15,761 cells against 15,552 for the release top at 1,250 ps. From
``reports/*.metrics`` (setup at SS and hold at FF, the final stage extracted):

==============  ========  ========  =========  =======  ==============
Stage           WNS (ps)  TNS (ps)  Hold (ps)  Cells    Cell area (um2)
==============  ========  ========  =========  =======  ==============
3_place         67.6      0.0       9.7        23,491   3,336.1
4_cts           -22.2     -22.2     13.0       25,071   3,725.7
5_route         -22.0     -22.0     12.9       25,119   3,735.6
6_eco           -19.2     -33.4     9.5        25,802   3,814.7
6_final         8.9       0.0       12.5       25,802   3,814.7
==============  ========  ========  =========  =======  ==============

The misses of the tree and routed stages are the crossbar's ready input ``xrs1_ready`` into the
clock gate of the response head (``u_response1.u_head_gate``) on the flow's estimates, which the final
extraction meets. The router left no marker.

Sign-off of ``slack`` and ``electrical`` (``--only``) and flat timing::

    FAIL  electrical   12 of 13 items passed, 191 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: slice_id[0], slice_id[3]
    PASS  slack        42 of 42 items passed, 192 s
    figures: period_ns=1.111 setup_slack_ns=0.003873 hold_slack_ns=0.007419
    FAIL hold ff                WNS -1.1 ps, TNS -1.1 ps

Cause and fix
-------------

* The placement stage buffers every input port, but setup repair in the later stages moved loads of
  the static strap ``slice_id`` (bits 0 and 3) from the port buffer onto the port's own net, so two
  gates met the port directly. The top's routed repair round now calls the grade's port repairs
  (``repair_ports`` in the grade's top settings), which buffer again any input port whose net reaches
  logic.
* Flat timing counts the output budgets from the mean arrival of every flop of both levels, a flop of
  ``u_bank4`` at 287.1 ps at FF, while the top's own timing takes a top register, about 17 ps
  earlier. The output ``xrs0_data[89]``, driven from ``u_response0.out_data[89]`` through an inverter
  and its port buffer, missed hold by 1.1 ps. The same repair round holds the top's output ports to
  a minimum output delay of -15 ps in its hold repair.

Both fixes went into run boyle_dir_900-r3.

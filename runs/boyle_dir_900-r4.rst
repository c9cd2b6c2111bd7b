boyle_dir_900-r4: the result bound at the partition's budget
=============================================================

The top's bound on the result link is now the partition's output budget of 722.15 ps less the 40 ps
uncertainty, 682.15 ps (``result_link`` in ``constraints/boyle_dir_900.func.sdc``, review row H6),
where run boyle_dir_900-r3 took 722.2 ps. Every other input is that of r3. The bound enters every
stage's timing, so the whole top was laid out again, on the partition of run dir_bank_900-r2. This
is the grade's shipped top.

Results
-------

From ``reports/*.metrics`` (setup at SS and hold at FF, the final stage extracted):

==============  ========  ========  =========  =======  ==============
Stage           WNS (ps)  TNS (ps)  Hold (ps)  Cells    Cell area (um2)
==============  ========  ========  =========  =======  ==============
3_place         38.1      0.0       9.6        23,374   3,330.7
4_cts           -16.4     -16.4     13.1       25,135   3,691.0
5_route         -124.1    -223.3    12.9       25,162   3,709.8
6_eco           -141.5    -263.9    10.3       25,882   3,789.7
6_final         12.2      0.0       13.2       25,882   3,789.7
==============  ========  ========  =========  =======  ==============

The change of 0.05 ps moved the timing-driven placement, so the layout differs from r3 throughout.
The routed and repair stages miss on the result link of ``u_bank1`` on the router's estimates
(``res_data[19]`` to the return register), which the final extraction meets, and on the response
head's clock gate. The repair round buffered ``slice_id[0]`` again. The router left no marker.

Sign-off of ``slack``, ``electrical`` and ``clocks`` (``--only``, on a copy of the configuration that
names this build) and flat timing over both levels with dir_bank_900-r2::

    PASS  slack        42 of 42 items passed, 255 s
    PASS  electrical   13 of 13 items passed, 255 s
    PASS  clocks       16 of 16 items passed, 615 s
    figures: period_ns=1.111 setup_slack_ns=0.006789 hold_slack_ns=0.006064
    PASS setup ss               WNS 15.9 ps, TNS 0.0 ps
    PASS insertion ss           latest 439.7 ps at g_link[3].u_return.head_data[35]$_DFF_P_/CLK, 0 of 41957 sinks over 595 ps
    PASS skew ss                64.4 ps from 354.4 to 418.8 ps over both levels, limit 100 ps
    PASS hold ff                WNS 12.8 ps, TNS 0.0 ps
    PASS skew ff                43.6 ps from 243.3 to 286.9 ps over both levels, limit 100 ps

Setup in sign-off is +6.8 ps at SS, again on ``xrs1_ready`` into ``u_response1.u_head_gate``, and hold
is +6.1 ps at FF on the return buffer of ``u_bank3`` (``older[62]`` to ``head_data[62]``). With the
partition's views and the flow's extraction the far bank's result link keeps 26.4 ps and its request
link 76.9 ps, and the clock-gate enables other than the response heads' keep 41.6 ps. The whole
sign-off of this top is part of the release 1.6 run.

boyle_dir-r22: the top from the closed-port RTL, with its trunk buffers spread
==============================================================================

The 800 MHz top was laid out again from rtl/ at commit 3bd4004, whose closed ports take every
request and answer READ and WRITE with RETRY (Specification, section "Top"), on the unchanged
partition of dir_bank-r8 (``make boyle_dir.final``). Run boyle_dir-r21 was the first build of that
RTL, and run boyle_dir-r22 adds the clock tree's placement padding of commit 2f1240c.

Cause and fix
-------------

Sign-off of r21 passed 24 checks and failed the static drop on VSS, where it was stopped:

.. code-block:: text

    FAIL  ir           1 of 2 items passed, 972 s
            fail drop/VSS: 2.1378 % (at most 2), 13.5 mV at clock_gate_u_dispatch_g_bank__1___u_gate_u_icg_pad0_1 (29.592, 185.22)

All seven points over 12.6 mV were the clock gate of ``u_dispatch.g_bank[1]`` and its nine padding
stages (BUFx16f, SLVT), which stood abutting in one row between x = 28 and 32 um at y = 185.2 um.
The tree stage now gives every trunk buffer 11 sites of placement padding on either side
(``flow/boyle_dir/4_cts.tcl``), so a stack of padding stages spreads over twice the row. Sign-off's
drop check alone on r22 read VDD 1.57% (9.89 mV at ``u_bank2``) and VSS 1.53% (9.65 mV at
``u_bank3``), and the spine no longer holds the worst point.

Two layout trials on the RTL of commit 2615164 gave the grade's response head gates their own copy
of the head-free gate (run boyle_dir_900-r8). The same copy on this top moved a bank-3 result link
from +24.4 to +4.7 ps in the flow's final stage without any gain elsewhere, so the 800 MHz top does
not take it (``head_gate_copies`` is 0).

Results
-------

From ``reports/*.metrics`` (final figures extracted by the flow):

==========================  ==============  ==============  ==============
Figure                      boyle_dir-r20   boyle_dir-r21   boyle_dir-r22
==========================  ==============  ==============  ==============
Cells, final                26,184          27,215          26,797
WNS, placed (ps)            25.4            6.3             6.3
WNS, final (ps)             26.1            57.5            107.0
Hold at FF, final (ps)      13.3            12.9            13.5
Global-route overflow       6,162           2,758           3,853
Router violations           0               0               0
==========================  ==============  ==============  ==============

Sign-off
--------

``make signoff.full.boyle_dir`` at commit 2f1240c, in the working build, after dir_bank-r8's own run
on the same RTL and bench (SIGNOFF PASS, 28 passed)::

    PASS  ir           2 of 2 items passed, 648 s
    PASS  mutants      2 of 2 items passed, 1830 s
    PASS  drc          3 of 3 items passed, 2826 s
    SIGNOFF PASS boyle_dir: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ===================  ===================
Figure                      boyle_dir-r20        boyle_dir-r22
==========================  ===================  ===================
Setup slack, SS (ps)        18.0                 115.0
Hold slack, FF (ps)         12.1                 9.1
Port skew, SS (ps)          28.6                 31.0
Power, SS workload (mW)     243.5                243.8
Drop, VDD                   1.64%, 10.3 mV       1.57%, 9.89 mV at u_bank2
Drop, VSS                   1.65%, 10.4 mV       1.53%, 9.65 mV at u_bank3
Mutants caught              29/30, 19/20         29/30, 19/20
==========================  ===================  ===================

The worst setup path is ``g_link[4].u_return.head_data[35]`` into ``u_response0.out_data[47]``, the
worst hold path at FF ``g_link[3].u_return.head_valid`` into a scan input of the slice time. Flat
timing over both levels (``make -k checks``) reads setup +36.2 ps at SS and hold +12.5 ps at FF,
insertion 435.0 ps at SS and 309.7 ps at FF, and skew 68.8 ps at SS and 61.0 ps at FF. The wire plan
check finds no planned link pin over 150 ps (worst 228.9 ps over all 68,600 load pins). In the same
``make -k checks`` the floorplan check fails on the spine's 24 um channels (pending), and the mutant
proof ``formal.own_entry`` ended undecided, which counts as a failure.

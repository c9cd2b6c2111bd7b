boyle_dir_900-r8: the grade's top from the closed-port RTL, with its own head-free gates
========================================================================================

The grade's top was laid out from the same RTL as boyle_dir-r22 on the unchanged partition of
dir_bank_900-r3 (``make grade900.boyle_dir.final``). Run boyle_dir_900-r6 was the first build after
the closed-port change (RTL of commit 2615164), r7 the build with the head gates' own head-free
gates on the RTL of commit 3bd4004, and r8 adds the clock tree's placement padding of commit
2f1240c, which the grade shares with the 800 MHz top.

Cause and fix
-------------

r6 missed setup by 17.6 ps in the flow's final stage, on the gating check from ``xrs0_ready`` into
``u_response0.u_head_gate.u_icg``:

.. code-block:: text

     680.0 1085.2 ^ input external delay
      15.2 1100.4 ^ xrs0_ready (in)
      ...  four inverters of repair
      30.5 1208.5 ^ _18753_/Y (AO21x2_ASAP7_75t_SL)
      ...  four inverters of repair
       7.6 1278.9 ^ u_response0.u_head_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
     256.1 1367.1   clock network delay (propagated)
     -65.8 1261.4   library setup time
           -17.6   slack (VIOLATED)

The ready pin stands at y = 196 um, the AO21 that forms the head-free term beside the queue's state
flops at y = 372 um, and the clock gate among its output registers at y = 244 um, so the late input
went up the spine and back down. Moving the AO21 onto the gate (trial, before repair) left -1.3 ps,
because repair then buffered its other loads ahead of the gate. With ``head_gate_copies`` set, each
head gate takes its own copy of the AO21, fed by the same nets, and both stand at the mean position
of the gate's registers (``flow/boyle_dir/3_place.tcl``): r7 read +38.2 ps. The padding of the
trunk buffers (boyle_dir-r22) moved the placement in the tree stage, and r8 reads +3.1 ps in the
flow, on bank 3's request link against the flow's link budget, and +29.9 ps in ``core_clk``.

Results
-------

From ``reports/*.metrics`` (final figures extracted by the flow):

==========================  ================  ================  ================  ================
Figure                      boyle_dir_900-r5  boyle_dir_900-r6  boyle_dir_900-r7  boyle_dir_900-r8
==========================  ================  ================  ================  ================
Cells, final                26,664            27,321            26,319            26,700
WNS, placed (ps)            -77.1             n/a               -35.8             -35.8
WNS, final (ps)             15.9              -17.6             38.2              3.1
Hold at FF, final (ps)      12.7              13.0              13.1              13.1
Router violations           0                 0                 0                 0
==========================  ================  ================  ================  ================

Sign-off
--------

``make signoff.full.boyle_dir_900`` at commit 2f1240c, in the working build, after dir_bank_900-r3's
own run on the same RTL and bench (SIGNOFF PASS, 28 passed). A first run, beside the 800 MHz top's,
was stopped by the kernel for lack of memory; this run was alone::

    PASS  ir           2 of 2 items passed, 653 s
    PASS  mutants      2 of 2 items passed, 1642 s
    PASS  drc          3 of 3 items passed, 2257 s
    SIGNOFF PASS boyle_dir_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ===================  ===================
Figure                      boyle_dir_900-r5     boyle_dir_900-r8
==========================  ===================  ===================
Setup slack, SS (ps)        4.5                  6.1
Hold slack, FF (ps)         5.1                  11.0
Power, SS workload (mW)     277.5                277.7
Drop, VDD                   1.94%, 12.2 mV       1.79%, 11.3 mV at u_bank2
Drop, VSS                   2.16%, 13.6 mV       1.75%, 11.0 mV at u_bank3
Mutants caught              29/30, 19/20         29/30, 19/20
==========================  ===================  ===================

The worst setup path is bank 3's request link (``u_dispatch.link_data[350]`` to
``u_bank3/req_data[77]``). The gating check from ``xrs0_ready`` reads +155 ps at TT. Flat timing
(``make grade900.grade.checks``) reads setup +20.6 ps at SS and hold +11.9 ps at FF, insertion
408.2 ps at SS and 288.1 ps at FF, skew 61.2 ps and 46.7 ps. The grade's checks pass except the
known floorplan items (partition utilization 57.7%, spine channels 24 um).

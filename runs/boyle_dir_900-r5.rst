boyle_dir_900-r5: the grade's top from the mended RTL, output registers tapped at the mean
==========================================================================================

The grade's top was laid out from the same RTL as boyle_dir-r20 on the partition of dir_bank_900-r3,
with the top's new grid (M8 and M9 2.0 um on 8 um, run boyle_dir-r20) and the grade's constraints
(``make grade900.boyle_dir.final``).

Cause and fix
-------------

With release 1.6's settings (a) the final stage read WNS -7.1 ps at SS, on the gating check from
``xrs1_ready`` into ``u_response1.u_head_gate.u_icg_split1``, the same path that kept only 6.8 ps in
sign-off of r4. The input arrives 680 ps into the 1,111 ps cycle, and the flow taps the output
registers and their clock gates 25 ps before the mean arrival (``output_clock_advance``), so the gate
closes its enable window early. The routed repair round could not mend it by buffering, and a further
round that may rebuild cones, swap pins and copy gates (``repair_timing -remap``) ended at the same
-8.6 ps on its estimate. The grade's output paths keep over 100 ps (xrs1_data +128 ps), so the grade
sets the advance lower: at 10 ps (b) the final stage read +0.6 ps, and at 0 ps (c, the shipped
setting in grade900/boyle_dir.tcl) +15.9 ps, with the gating check still the worst path and the
ingress ready register from ``xrq1_data`` next at +28.7 ps.

Results
-------

==========================  ================  ================
Figure                      boyle_dir_900-r4  boyle_dir_900-r5
==========================  ================  ================
WNS, placed (ps)            38.1              -77.1
WNS, clock tree (ps)        -16.4             -9.8
WNS, final (ps)             12.2              15.9
Hold at FF, final (ps)      13.2              12.7
Cells, final                25,882            26,664
Router violations           0                 0
==========================  ================  ================

Sign-off
--------

``make signoff.full.boyle_dir_900`` at commit bb6fb2b, in the working build, after dir_bank_900-r3's
own run. A first run was stopped by the kernel for lack of memory during its DRC step, while CI ran
beside it; every check before it had passed. The second run::

    PASS  ir           2 of 2 items passed, 768 s
    PASS  mutants      2 of 2 items passed, 1833 s
    PASS  drc          3 of 3 items passed, 2856 s
    SIGNOFF PASS boyle_dir_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ===================  ===================
Figure                      boyle_dir_900-r4     boyle_dir_900-r5
==========================  ===================  ===================
Setup slack, SS (ps)        6.8                  4.5
Hold slack, FF (ps)         6.1                  5.1
Power, SS workload (mW)     277.7 (TT)           277.5 (each partition 33.18)
Drop, VDD                   1.99% of 0.7 V (TT)  1.94% of 0.63 V, 12.2 mV
Drop, VSS                   1.98% of 0.7 V (TT)  2.16% of 0.63 V, 13.6 mV (share 2.4%)
Mutants caught              29/30, 19/20         29/30, 19/20
==========================  ===================  ===================

Sign-off still reads the gating check from ``xrs1_ready`` into ``u_response1.u_head_gate.u_icg`` as the
worst path, 11 ps below the flow's final estimate. Flat timing reads setup +19.5 ps at SS and hold
+12.5 ps at FF.

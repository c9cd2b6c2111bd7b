boyle_dir-r20: the top laid out from the RTL with both ECOs and the mends, on a wider grid
==========================================================================================

The 800 MHz top is again the top level's own build, laid out from rtl/ (commit 6f24806, the RTL of
release 1.6's ECO 2 with the mends of the request ports and the register port) on the partition of
dir_bank-r8 (``make boyle_dir.final``). Sign-off now judges the static drop at SS, and the top's grid
was changed for it first, in layout trials of the top alone.

Drop at SS and the grid
-----------------------

Each trial below was taken through the top's flow and then through sign-off's power and drop checks
(``--only power,ir``) with each partition counted at 29.2 mW, the SS power of the partition's own
power run on dir_bank-r7's layout, given as ``macro_mw``. The figures are estimates of that kind.
Trials a to d ran on the RTL of commit 5cbd996 (both ECOs, before the mends), trial e on the mended RTL.

=====  =====================================================  ===============  ===================
Trial  Grid                                                   Global route     Worst drop at SS
=====  =====================================================  ===============  ===================
a      release 1.6's (M8 1.6 um on 10 um, M9 1.6 um on 8 um)  routed           16.0 mV, 2.54% (VSS, spine clock gates)
b      a, with one more 0.288 um M7 strap of each net in the  routed           13.4 mV, 2.12% (VSS, west edge)
       spine
c      b, with M8 and M9 2.0 um on 8 um and a VSS strap at    overflowed       not run
       the west edge
d      b, with M8 and M9 2.0 um on 8 um                       routed (a),      10.9 mV, 1.72% (VDD)
                                                              overflowed (e)
e      a, with M8 and M9 2.0 um on 8 um                       routed           10.4 mV, 1.65% (VSS, clock root)
=====  =====================================================  ===============  ===================

The spine's own rails set the worst point with the old grid (2.25% even with the partitions at their
Liberty power only), and the partition pins dropped 12.5 mV through M8 and M9. 2.0 um is the widest
strap that the LEF allows on M8 and M9 (PDN-0107 refused 3.0 um). Any more M7 in the spine cost the
router the north half of the spine on the mended RTL (GRT-0116, 1,502 nets across an edge of 1,545
tracks), so the shipped grid is trial e. The flow's own drop run in the final stage reads 3.20% on VDD
and 4.99% on VSS for the same layout; it counts the partitions by its own estimate and is not the judged
figure.

Results
-------

From ``reports/*.metrics`` (final figures extracted by the flow):

==========================  ==============  ==============
Figure                      boyle_dir-r19   boyle_dir-r20
==========================  ==============  ==============
Cells after synthesis       n/a             15,687
Cells, final                n/a             26,184
WNS, placed (ps)            n/a             25.4
WNS, final (ps)             n/a             26.1
Hold at FF, final (ps)      n/a             13.3
Router violations           0               0
==========================  ==============  ==============

Sign-off
--------

``make signoff.full.boyle_dir`` at commit bb6fb2b, in the working build, after dir_bank-r8's own run (52
minutes at 7 jobs, beside the grade's top run)::

    PASS  ir           2 of 2 items passed, 775 s
    PASS  mutants      2 of 2 items passed, 1932 s
    PASS  drc          3 of 3 items passed, 2832 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS boyle_dir: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================  ===================  ===================
Figure                      boyle_dir-eco2       boyle_dir-r20
==========================  ===================  ===================
Setup slack, SS (ps)        45.7                 18.0
Hold slack, FF (ps)         12.9                 12.1
Port skew (ps)              36.8                 28.6
Power, SS workload (mW)     n/a                  243.5 (each partition 29.04)
Drop, VDD                   1.62% of 0.7 V (TT)  1.64% of 0.63 V, 10.3 mV
Drop, VSS                   1.92% of 0.7 V (TT)  1.65% of 0.63 V, 10.4 mV, at the clock root
Mutants caught              29/30, 19/20         29/30, 19/20
==========================  ===================  ===================

The worst setup path is bank 3's result link into its return register (u_bank3/res_data[27]), the
worst hold path a return register's older copy into its head. Flat timing over both levels
(``make checks.flat_timing``) reads setup +36.2 ps at SS and hold +8.3 ps at FF, insertion 414.3 ps at
SS and skew 61.8 ps.

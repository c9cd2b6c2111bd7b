Release 1.3
===========

Version 1.3 of Boyle-DIR rests on one ``make signoff`` from a clean checkout of commit 6ef27ba, with
``build/`` empty at the start. It synthesized and laid out the partition and the top to GDS, wrote the
hand-off views, ran the sign-off command (1.6d) on each level with ``--record`` (partition first),
read the hand-off views back and ran the project's checks. It took 97 minutes on 15 cores, with the
flow at 8 threads and the sign-off command at 8 cores.

The layouts that it built are those of runs dir_bank-r7 and boyle_dir-r19. The partition's final DEF
is byte for byte that of release 1.2, and the top's that of trial j of run boyle_dir-r19 (final
setup +57.6 ps and hold +13.1 ps in the flow, 26,113 cells of 3,850.3 um2). The RTL is that of
commit 43ff2be (RTL freeze), and the testbench that of release 1.0, held by the lock.

Version 1.3 gives the top a wire plan for its bank links (Top floorplan, section "Wire plan"): planned
layers from before timing-driven placement, BUFx4f repeaters at planned steps, and a repair round that
holds the links to 150 ps at SS on the extracted layout. It turns off the router's own rule that
sharpened every net into or over a hardened block, which on release 1.2 added 9,716 buffers at the
routing stage (run boyle_dir-r19, section "Cause"), and lets hold repair use the kit's HB delay cells.
The partition, the RTL, the constraints and the limits are unchanged.

Verdicts
--------

===========================  ===============================================================
Step                         Verdict
===========================  ===============================================================
sign-off, ``dir_bank``       SIGNOFF PASS: 27 passed; not applicable: lock, frozen, antenna,
                             rebuilt, levels, faults, record
sign-off, ``boyle_dir``      SIGNOFF PASS: 28 passed; not applicable: lock, frozen, antenna,
                             rebuilt, faults, record
lock, both levels            PASS (``--only lock`` from a clone of 6ef27ba beside the lock)
hand-off read-back           127 items pass, none fails
project checks               FAIL: the top's floorplan check fails its channel item on the
                             24 um spine, and the wire plan check finds one link pin over
                             150 ps; every other check passes
===========================  ===============================================================

``make signoff`` therefore ended with "3 passed, 1 failed". The sign-off excerpts of both levels are in
the record Sign-off runs, section "Release 1.3", and the project checks in Project checks on the final
layouts. The release clone stood outside the workspace that holds the lock, so the runs found no lock
to compare, and the lock was checked by a separate ``--only lock`` run.

Main figures
------------

=================================  ==========================================  ===================
Figure                             Release 1.3                                 Release 1.2
=================================  ==========================================  ===================
Setup, SS, top sign-off            +47.6 ps                                    +43.8 ps
Hold, FF, top sign-off             +10.9 ps                                    +10.5 ps
Hold, TT and SS, top sign-off      +21.1 ps and +35.0 ps                       +21.2 and +33.3 ps
Setup, SS, flat                    +20.0 ps                                    +20.0 ps
Hold, FF, flat                     +10.4 ps (an output port of the top)        +11.8 ps
Hold, SS, flat                     +29.0 ps                                    +29.0 ps
Clock insertion, flat, derated     449.4 ps at SS, 307.1 ps at FF              460.6 and 310.2 ps
Clock skew, flat                   67.0 ps at SS, 50.4 ps at FF                68.2 and 44.2 ps
Port-register skew, top, SS        36.6 ps (limit 62.5 ps)                     29.5 ps
Static drop at the top             VDD 1.62%, VSS 1.91% (share 2%)             1.86%, 1.71%
Top power, TT, workload            248.4 mW, top cells 13.45 mW                248.7, 13.68 mW
Top cells' power                   internal 9.54, switching 3.82, leakage      9.82, 3.71, 0.14 mW
                                   0.09 mW
Top cells                          26,113, 3,850.3 um2                         34,718, 4,556.8 um2
Top repair cells                   6,432 and 1,530 planned repeaters           15,406
Hold buffers                       top 1.35% (664), both levels 1.41%          2.24% (1,214), 1.52%
SLVT share                         top 12.0%, both levels 20.0%                17.8%, 20.5%
Planned links over 150 ps at SS    1 pin of 3,056 (155.4 ps)                   -
=================================  ==========================================  ===================

What is open
------------

The spine is 24 um wide against the 12 um channel limit, as in every release since 1.0 (runs
boyle_dir-r9, r12 and r18). The wire plan does not change it, since the top's placed area is the same
and the cells that the plan removed came after placement. The item stays in ``signoff/pending``.

Weaknesses seen in this run
---------------------------

* One pin of the planned links (``rebuffer5600/A``, a result link of bank 3) reads 155.4 ps on
  sign-off's SS extraction against the plan's 150 ps, where the flow's extraction read it under the
  repair round's 120 ps aim.
* Outside the links, 2,166 of the top's 66,967 load pins are over 150 ps at SS on sign-off's
  extraction (worst 226.5 ps), inside the cells' 320 ps limit. With the router's edge rule off, no
  rule bounds them, and sign-off has no crosstalk analysis.
* Against release 1.2 the drop on VSS rose from 1.71% to 1.91% (at a bank trunk's first stage beside
  the clock root), the port-register skew from 29.5 to 36.6 ps, the flat skew at FF from 44.2 to
  50.4 ps, and the flat hold at FF fell from +11.8 to +10.4 ps, now on an output port of the top. All
  are within their limits, and none was repaired.
* The worst sign-off hold at FF is on a scan input that the flow reads at +20.9 ps, a gap of 10.1 ps,
  so the flow's 13 ps margin does not bound it (Top floorplan, section "Clock", subsection "Hold
  margin").
* The routing stage ends at -72.7 ps of setup on its global-route estimates (request links of bank
  7), which the repair round on the extracted layout closes.

Not run
-------

The sign-off command's DRC deck ran on a sample of each level's windows. Flat timing covers SS and
FF, not TT. ``make model`` (the protocol models) was not part of the release run. The hand-off views
were not read by a chip-level router. No crosstalk analysis was run.

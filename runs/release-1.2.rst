Release 1.2
===========

Version 1.2 of Boyle-DIR rests on one ``make signoff`` from a clean checkout of commit 86f4d2b, with
``build/`` empty at the start. It synthesized and laid out the partition and the top to GDS, wrote the
hand-off views, ran the sign-off command (1.6d) on each level with ``--record`` (partition first),
read the hand-off views back and ran the project's checks. It took 87 minutes on 15 cores, with the
flow at 8 threads and the sign-off command at 8 cores.

The layouts that it built are those of runs dir_bank-r7 and boyle_dir-r17: both final DEFs are byte
for byte those of the same runs built in the working tree, whose stage reports the record of
boyle_dir-r17 gives (final setup +64.9 ps, hold +13.1 ps, 34,718 cells of 4,556.8 um2). The RTL is
that of commit 43ff2be (RTL freeze), and the testbench that of release 1.0, held by the lock.

Version 1.2 changes the top's hold margin in the flow from 5 to 13 ps, so that the sign-off hold
keeps the 5 ps that the margin is meant to hold despite the gap between the flow's parasitics and
the sign-off command's (run boyle_dir-r17). It also records the third and last attempt at a 12 um
spine, with two-beat links between the top and each bank (run boyle_dir-r18), which overflowed the
router at placement like the two before it. That attempt is a patch in ``flow/trials/spine12_links``
and is not part of the design.

Verdicts
--------

===========================  ===============================================================
Step                         Verdict
===========================  ===============================================================
sign-off, ``dir_bank``       SIGNOFF PASS: 28 passed; not applicable: frozen, antenna,
                             rebuilt, levels, faults, record
sign-off, ``boyle_dir``      SIGNOFF PASS: 29 passed; not applicable: frozen, antenna,
                             rebuilt, faults, record
hand-off read-back           126 items pass, 61 for the partition and 65 for the top
project checks               FAIL: the top's floorplan check fails its channel item on the
                             24 um spine; every other check passes
===========================  ===============================================================

``make signoff`` therefore ended with "3 passed, 1 failed". The sign-off excerpts of both levels are in
the record Sign-off runs, section "Release 1.2", and the project checks in Project checks on the final
layouts. ``record`` is not applicable because the runs wrote their figures to ``runs/signoff.csv``
(committed with this record) rather than comparing with it.

Main figures
------------

=================================  ==========================================================
Figure                             Value
=================================  ==========================================================
Setup, SS                          partition +32.9 ps, top +43.8 ps (sign-off); both levels
                                   flat +20.0 ps
Hold, FF                           partition +11.7 ps, top +10.5 ps (sign-off); both levels
                                   flat +11.8 ps
Hold, TT and SS, top sign-off      +21.2 ps and +33.3 ps
Clock insertion, flat, derated     460.6 ps at SS, 310.2 ps at FF (limit 595 ps)
Clock skew, flat                   68.2 ps at SS, 44.2 ps at FF (limit 100 ps)
Port-register skew, top, SS        29.5 ps (limit 62.5 ps)
Static drop at the top             VDD 1.86%, VSS 1.71% (share 2%)
Top power, TT, workload            248.7 mW, the eight partitions included
Hold buffers                       top 2.24%, partition 1.41%, both levels 1.52%
SLVT share                         top 17.8%, partition 21.0%, both levels 20.5%
Top cells                          34,718, of which 15,536 synthesized; 15,406 repair cells,
                                   11,143 of them slew buffers
Spine exits at placement           north 1,083 nets, south 711, of 1,541 vertical tracks
=================================  ==========================================================

What is open
------------

The spine is 24 um wide against the 12 um channel limit. The third attempt at 12 um (run
boyle_dir-r18) narrowed both links to two beats and gave each bank two scan chains. It passed the
testbench on its RTL with hits at 7 edges, but the storage that a link without ready needs stays in
the top, whose area fell by 9.5% only, and the 12 um spine overflowed at placement as on runs
boyle_dir-r9 and boyle_dir-r12 (10,569 spine and 9,390 partition gcells over capacity, exits of 618
and 545 nets against about 470 usable tracks). It was the last attempt, so the item stays in
``signoff/pending`` with that figure, and version 1.2 goes out not signed off against the whole
specification, although the sign-off command passes at both levels.

Weaknesses seen in this run
---------------------------

* The top's worst hold path at FF is still a return buffer's backing entry to its head, whose gates
  hang from different band taps (+10.5 ps, return buffer 1). The margin of 13 ps rests on the gap
  measured on one path of release 1.1; the gap at the worst end of this layout is 2.6 ps (flow
  +13.1 ps, sign-off +10.5 ps).
* The higher margin costs 193 more hold buffers and 3.4 ps of setup at the top, and the routing
  stage's repair added 834 more slew buffers than on r16.
* The top's static drop on VDD rose from 1.66% to 1.86%, at a clock gate in the spine.
* The early tap of the output registers without a clock gate still ends on the tree's target
  (401.2 ps at SS with placement parasitics) rather than 25 ps below it. Port timing and
  port-register skew pass.
* The partition's mutant survivor of release 1.1 (the recall-buffer search's own-entry exclusion)
  was drawn again and survived. The bench is locked, so no test was added.

After the release run
---------------------

Later commits change documents, records and the trial's own files only: the README, the floorplan,
integration, specification, budget, review and verification documents, the routed picture (redrawn
from the release build by ``make boyle_dir.pictures``), this record, the sign-off and check records,
``runs/signoff.csv`` as the run wrote it, the pending row of the spine, and the RTL patch and
partition settings in ``flow/trials/spine12_links``, which main's flow does not read. None changes the
RTL, the bench, the constraints, a check or a command of the flow. The trial rebuilds from those files
(``make trial.spine12_links THREADS=6``) with a placed top byte for byte that of run boyle_dir-r18.
CI (``.ci/run`` with an empty home folder) passed on commit 876110d in a fresh clone, which carries
the trial and its record, with 8 steps passed and none failed in 25 minutes.

Not run
-------

The sign-off command's DRC deck ran on 404 of the top's 2,016 windows and 36 of the partition's 144,
as it samples them. Flat timing covers SS and FF, not TT. ``make model`` (the protocol models) was not
part of the release run. The hand-off views were not read by a chip-level router.

Release 1.1
===========

Version 1.1 of Boyle-DIR rests on one ``make signoff`` from a clean checkout of commit c727f35, with
``build/`` empty at the start. It synthesized and laid out the partition and the top to GDS, wrote the
hand-off views, ran the sign-off command (1.6d) on each level with ``--record`` (partition first),
read the hand-off views back and ran the project's checks. It took 118 minutes on 15 cores, with the
flow at 8 threads and the sign-off command at 8 cores; CI ran in a clone of its own beside it for its
first 36 minutes.

The layouts that it built are those of runs dir_bank-r7 and boyle_dir-r16. The top's stage reports
give the figures that the record of runs boyle_dir-r13 to r16 gives for r16 (final setup +53.0 ps,
hold +6.3 ps, 33,484 cells of 4,498.6 um2, the same exit and channel crossings and gcells over the
reserve), and the flat timing check wrote a clock arrival table byte for byte the one committed for
r16. The RTL is that of commit 43ff2be (RTL freeze), and the testbench that of release 1.0, held by the
lock.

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
the record Sign-off runs, section "Release 1.1", and the project checks in Project checks on the final
layouts. ``record`` is not applicable because the runs wrote their figures to ``runs/signoff.csv``
(committed with this record) rather than comparing with it.

Main figures
------------

=================================  ==========================================================
Figure                             Value
=================================  ==========================================================
Setup, SS                          partition +32.9 ps, top +47.2 ps (sign-off); both levels
                                   flat +20.0 ps
Hold, FF                           partition +11.7 ps, top +2.5 ps (sign-off); both levels
                                   flat +6.2 ps
Clock insertion, flat, derated     463.3 ps at SS, 312.8 ps at FF (limit 595 ps)
Clock skew, flat                   69.6 ps at SS, 46.6 ps at FF (limit 100 ps)
Static drop at the top             VDD 1.66%, VSS 1.71% (share 2%)
Top power, TT, workload            248.6 mW, the eight partitions included
Hold buffers                       top 1.92%, partition 1.41%, both levels 1.48%
SLVT share                         top 15.4%, partition 21.0%, both levels 20.2%
Top cells                          33,484, of which 15,544 synthesized
Spine exits at placement           north 1,083 nets, south 711, of 1,541 vertical tracks
=================================  ==========================================================

What is open
------------

The spine is 24 um wide against the 12 um channel limit. The cut-line budget (Top floorplan, section
"Channels") and the two 12 um attempts of run boyle_dir-r12 show that no change to the links brings
each exit of a 12 um spine within 75% of its tracks while the top logic stays in the spine. The item
stands in ``signoff/pending``. Because of it, version 1.1 goes out not signed off against the whole
specification, although the sign-off command passes at both levels.

Weaknesses seen in this run
---------------------------

* The top's hold slack in sign-off is +2.5 ps at FF, on a path inside return buffer 2 between
  registers behind two clock gates of different band taps, whose clocks arrive 48 ps apart. The
  flow's final stage read +6.3 ps and flat timing +6.2 ps. The sign-off command's own extraction
  holds 4.6% less capacitance than the flow's over the same nets and makes that path about 7.6 ps
  worse, more than the flow's hold margin of 5 ps at the top (Sign-off runs, section "Release
  1.1").
* The early tap of the output registers without a clock gate ended on the tree's target (401.2 ps
  at SS with placement parasitics) rather than 25 ps below it. Port timing and port-register skew
  pass in sign-off (26.8 ps at SS against 62.5 ps).
* The partition's draw of all modules held a mutant that no earlier recorded run lists: the
  own-entry exclusion of the recall-buffer search stuck at 0. It reads as equivalent at the ports
  (Verification, section "Mutants"). The bench is locked for this release, so no test was added.

After the release run
---------------------

Later commits change documents and records only: the README, the floorplan, integration,
specification, budget, review and verification documents, the pictures (redrawn from the release
build by ``make boyle_dir.pictures``), this record, the sign-off and check records and
``runs/signoff.csv`` as the run wrote it. None changes the RTL, the bench, the constraints, a check or
a command of the flow. CI (``.ci/run`` with an empty home folder) passed on commit c727f35 in a
fresh clone, 8 steps passed and none failed, in 36 minutes, and again on commit 96061c1, which
carries the release records, in 23 minutes (8 passed, 0 failed). A CI run started on commit 221e257
was spoilt by a stopped earlier run that went on writing into the same clone, and its log was
discarded; the run on 96061c1 replaced it.

Not run
-------

The sign-off command's DRC deck ran on 404 of the top's 2,016 windows and 36 of the partition's 144,
as it samples them. Flat timing covers SS and FF, not TT. ``make model`` (the protocol models) was not
part of the release run. The hand-off views were not read by a chip-level router.

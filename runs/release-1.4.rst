Release 1.4
===========

Version 1.4 of Boyle-DIR rests on one ``make signoff`` from a clean checkout of commit 4f39e9c, with
``build/`` empty at the start. It synthesized and laid out the partition and the release 1.3 top to
GDS, made ECO 1 on that top (``make eco.final``), wrote the hand-off views of the partition and of
the ECO top, ran the sign-off command (1.6d) on the partition and on the ECO top with ``--record``
(partition first), read the hand-off views back and ran the project's checks. It took 104
minutes on 15 cores, with the flow at 8 threads and the sign-off command at 8 cores.

The partition is that of run dir_bank-r7 and the top that of run boyle_dir-eco1, made on the top of
run boyle_dir-r19, which make rebuilt from the frozen RTL of commit 43ff2be and the scripts of
release 1.3. The flow's final stage of the ECO top reads setup +57.0 ps at SS and hold +13.0 ps at
FF, with 26,520 cells of 3,891.0 um2. ECO 1 adds the register RECALL_COUNT and mends the MTIME load
of ``slice_time`` (Specification, section "ECO 1"), in a patched copy of the RTL and testbench
(``eco/rtl.patch``, ``eco/tb.patch``). The testbench of the release RTL has tests for the surviving
mutants, and its new run ``mtime_write`` fails there as a listed miss (Verification, section "Known
misses").

Verdicts
--------

===============================  ===============================================================
Step                             Verdict
===============================  ===============================================================
sign-off, ``dir_bank``           SIGNOFF PASS: 27 passed; not applicable: lock, frozen, antenna,
                                 rebuilt, levels, faults, record
sign-off, ``boyle_dir_eco``      SIGNOFF PASS: 29 passed; not applicable: lock, antenna, rebuilt,
                                 faults, record
lock, every configuration        PASS (``--only lock`` from a clone of 4f39e9c beside the lock,
                                 and ``signoff lock``)
hand-off read-back               126 items pass, none fails
project checks                   FAIL: the top's floorplan check fails its channel item on the
                                 24 um spine (on the placed top and on the ECO's final
                                 database); every other check passes, ``make eco.equiv``
                                 among them
===============================  ===============================================================

``make signoff`` therefore ended with "3 passed, 1 failed". The sign-off excerpts of both levels are in the
record Sign-off runs, section "Release 1.4", and the project checks in Project checks on the final
layouts. The release clone stood outside the workspace that holds the lock, so the runs found no lock
to compare, and the lock was checked by separate runs.

Main figures
------------

=================================  ==========================================  ===================
Figure                             Release 1.4 (boyle_dir-eco1)                Release 1.3
=================================  ==========================================  ===================
Setup, SS, top sign-off            +45.7 ps                                    +47.6 ps
Hold, FF, top sign-off             +12.9 ps                                    +10.9 ps
Hold, TT and SS, top sign-off      +21.2 ps and +35.0 ps                       +21.1 and +35.0 ps
Setup, SS, flat                    +20.0 ps                                    +20.0 ps
Hold, FF, flat                     +11.4 ps (an output port of the top)        +10.4 ps
Hold, SS, flat                     +29.0 ps                                    +29.0 ps
Clock insertion, flat, derated     450.2 ps at SS, 307.2 ps at FF              449.4 and 307.1 ps
Clock skew, flat                   67.3 ps at SS, 50.3 ps at FF                67.0 and 50.4 ps
Port-register skew, top, SS        36.8 ps (limit 62.5 ps)                     36.6 ps
Static drop at the top             VDD 1.62%, VSS 1.93% (share 2%)             1.62%, 1.91%
Top power, TT, workload            248.5 mW, top cells 13.51 mW                248.4, 13.45 mW
Top cells                          26,520, 3,891.0 um2                         26,113, 3,850.3 um2
Hold buffers                       top 1.54% (792), both levels 1.43%          1.35% (664), 1.41%
SLVT share                         top 11.9%, both levels 19.9%                12.0%, 20.0%
Planned links over 150 ps at SS    none                                        1 pin (155.4 ps)
Frozen figures                     736 added, 329 removed, 0 resized,          -
                                   0 moved, 2,182 nets rerouted
Mutants, top, all and control      29 of 30, 19 of 20                          27 of 30, 19 of 20
Mutants, partition                 26 of 30, 18 of 20                          26 of 30, 18 of 20
Coverage, top, lines / branches    98.6% / 98.1%                               -
ECO stage, synthesis to GDS        258 s                                       -
=================================  ==========================================  ===================

What is open
------------

The spine is 24 um wide against the 12 um channel limit, as in every release since 1.0 (runs
boyle_dir-r9, r12 and r18). ECO 1 keeps the placement of release 1.3 and cannot change it. The item
stays in ``signoff/pending``. The release's own top configuration (``signoff/boyle_dir.toml``) reads
the frozen RTL, whose ``mtime_write`` run fails, so its bench, coverage and mutant checks stand in
``signoff/pending`` too. It is not a shipped level of this release and was not run in it.

Weaknesses seen in this run
---------------------------

* Setup at SS is 1.9 ps below release 1.3's, on a released result link of bank 3 whose net gained
  0.6 fF beside a new wire in the spine. The stage keeps setup only on its own paths (run
  boyle_dir-eco1, section "Not done or unchecked").
* The drop on VSS rose from 1.91% to 1.93% at the same bank clock stage beside the clock root, and
  the port-register skew from 36.6 to 36.8 ps, both within their limits.
* The partition's own-entry mutant of the recall-buffer search survived this run, where the bench's
  own measurement had found it equivalent; its argument stands in Verification, section "Mutants".
* Outside the planned links, 2,953 of the top's 67,762 load pins are over 150 ps at SS on
  sign-off's extraction (worst 299.1 ps), inside the cells' 320 ps limit, and no crosstalk analysis
  was run.
* Review rows E2 and E11 stay open in the release RTL, and no test reaches the window of the E1 fix
  (Design review).

Not run
-------

The sign-off command's DRC deck ran on a sample of each level's windows. Flat timing covers SS and
FF, not TT. ``make model`` (the protocol models) and the sign-off of ``signoff/boyle_dir.toml`` were
not part of the release run. The preset wrap case of RECALL_COUNT is built only on request and was
not run. The hand-off views were not read by a chip-level router. No crosstalk analysis was run.

CI
--

``.ci/run`` with an empty home folder, in a fresh clone of commit 46cda9b (the release run's commit
with the records and documents of this release), passed with 9 steps passed and none failed in 529 s.
The ECO copy's lock, design, bench and coverage checks ran beside the others in 255 s.

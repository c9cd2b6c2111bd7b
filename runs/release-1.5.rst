Release 1.5
===========

Version 1.5 of Boyle-DIR rests on one ``make signoff`` from a clean checkout of commit a392cde, with
``build/`` empty at the start. It synthesized and laid out the partition and the release 1.3 top to
GDS, made ECO 1 on that top and ECO 2 on ECO 1's top (``make eco2.final``), wrote the hand-off views
of the partition and of the ECO 2 top, ran the sign-off command (1.6d) on the partition and on the
ECO 2 top with ``--record`` (partition first), ran the bench of ECO 1's copy, read the hand-off
views back and ran the project's checks. It took 114 minutes (6,845 s) on 15 cores, with the flow
at 8 threads and the sign-off command at 8 cores.

The partition is that of run dir_bank-r7 and the top that of run boyle_dir-eco2, made on the top of
run boyle_dir-eco1, which make rebuilt from the frozen RTL of commit 43ff2be, the scripts of release
1.3 and ECO 1's patches. ECO 2 gives the register port a synchronizer for its view of the core reset
and keeps a register access through a fabric reset (Specification, section "ECO 2"), in a patch on
ECO 1's copy (``eco/eco2/rtl.patch``, ``eco/eco2/tb.patch``). The testbench has the run
``reset_window``, which reaches the window of review row E1 and fails on the release RTL as a listed
miss beside ``mtime_write`` (Verification, section "Known misses").

Verdicts
--------

===============================  ===============================================================
Step                             Verdict
===============================  ===============================================================
sign-off, ``dir_bank``           SIGNOFF PASS: 27 passed; not applicable: lock, frozen, antenna,
                                 rebuilt, levels, faults, record
sign-off, ``boyle_dir_eco2``     SIGNOFF PASS: 29 passed; not applicable: lock, antenna, rebuilt,
                                 faults, record
bench of ECO 1's copy            design, bench and coverage pass (``signoff.function``, lock
                                 not applicable), ``reset_window`` and ``mtime_write`` among
                                 the runs
lock, every configuration        PASS (``--only lock`` from a clone of a392cde beside the lock,
                                 and ``signoff lock``)
hand-off read-back               126 items pass, none fails
project checks                   FAIL: the top's floorplan check fails its channel item on the
                                 24 um spine (on the placed top and on ECO 2's final database);
                                 every other check passes, ``make eco.equiv``, ``make
                                 eco2.equiv``, the wrap case and the mutant proofs among them
===============================  ===============================================================

``make signoff`` therefore ended with "4 passed, 1 failed". The sign-off excerpts of both levels are
in the record Sign-off runs, section "Release 1.5". The release clone stood outside the workspace
that holds the lock, so the runs found no lock to compare, and the lock was checked by separate runs.

Lines of the project checks::

    PASS frozen list: signoff/boyle_dir_eco2.frozen.toml lists the 254 cells that the ECO removed or added
    PASS scan synchronizers     no synchronizer first stage on a chain
    PASS chain 7: 96 flops, inverted 0, 2464 bits out as shifted in
    PASS four-state: every control known after reset
    PASS recall_count wrap on ECO 2's copy: the count wrapped to 129, BENCH PASS
    PASS setup ss               WNS 20.0 ps, TNS 0.0 ps
    PASS hold ff                WNS 11.8 ps, TNS 0.0 ps
    PASS skew ss                67.3 ps from 361.5 to 428.7 ps over both levels, limit 100 ps
    PASS hold boyle_dir         1.57% of cell area, 813 buffers of 61.0 um2 in 3894.7 um2, limit under 10%
    PASS equivalent: no difference in 6 cycles from reset, and 3-step induction holds (expected equivalent)
    PASS different: the designs part in cycle 1 from reset (expected different)
    FAIL channels               3 wider than 12 um: {west of u_bank0 to west edge 23.976 um} ...

Main figures
------------

=================================  ==========================================  ===================
Figure                             Release 1.5 (boyle_dir-eco2)                Release 1.4
=================================  ==========================================  ===================
Setup, SS, top sign-off            +45.7 ps                                    +45.7 ps
Hold, FF, top sign-off             +12.9 ps                                    +12.9 ps
Hold, TT and SS, top sign-off      +21.2 ps and +35.0 ps                       +21.2 and +35.0 ps
Setup, SS, flat                    +20.0 ps                                    +20.0 ps
Hold, FF, flat                     +11.8 ps (inside every partition)           +11.4 ps
Clock insertion, flat, derated     450.2 ps at SS, 307.2 ps at FF              450.2 and 307.2 ps
Clock skew, flat                   67.3 ps at SS, 50.3 ps at FF                67.3 and 50.3 ps
Port-register skew, top, SS        36.8 ps (limit 62.5 ps)                     36.8 ps
Static drop at the top             VDD 1.62%, VSS 1.92% (share 2%)             1.62%, 1.93%
Top power, TT, workload            248.5 mW, top cells 13.49 mW                248.5, 13.51 mW
Top cells                          26,577, 3,894.7 um2                         26,520, 3,891.0 um2
Hold buffers                       top 1.57% (813), both levels 1.43%          1.54% (792), 1.43%
SLVT share                         top 11.9%, both levels 19.9%                11.9%, 19.9%
Frozen figures                     307 added, 250 removed, 0 resized,          736 added, 329
                                   0 moved, 815 nets rerouted                  removed, 2,182 nets
Mutants, top, all and control      29 of 30, 19 of 20                          29 of 30, 19 of 20
Mutants, partition                 27 of 30, 18 of 20                          26 of 30, 18 of 20
Coverage, top, lines / branches    98.6% / 98.1%                               98.6% / 98.1%
ECO stage, synthesis to GDS        261 s                                       258 s
=================================  ==========================================  ===================

The content stamps of the partition in the release clone equal those of the working checkout at
another path, stage by stage from synthesis to the final database, so a build folder now keeps its
stamps when it is carried to another checkout.

CI
--

``.ci/run`` with an empty home folder, in a fresh clone of commit a392cde, passed 11 steps and
failed none in 562 s. The longest steps were the partition's mutants (416 s) and the release top's
(358 s). The function checks of ECO 2's copy took 311 s, and the wrap case 6 s. A second run, on commit
fcde3be, which changes only documents and records, passed 11 steps and failed none in 445 s.

What is open
------------

The spine is 24 um wide against the 12 um channel limit, as in every release since 1.0 (runs
boyle_dir-r9, r12 and r18). Both ECOs keep the placement of release 1.3. The item stays in
``signoff/pending``. The release's own top configuration (``signoff/boyle_dir.toml``) reads the
frozen RTL, whose ``mtime_write`` and ``reset_window`` runs fail, so its bench, coverage and mutant
checks stand in ``signoff/pending`` too. It is not a shipped level of this release and was not run
in it, except by CI's function and mutant steps, which end in SIGNOFF OPEN.

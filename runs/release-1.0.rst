Release 1.0
===========

Version 1.0 of Boyle-DIR rests on one ``make signoff`` from a clean checkout of commit 9d38e95, with
``build/`` empty at the start. It synthesized and laid out the partition and the top to GDS, wrote the
hand-off views, ran the sign-off command on each level with ``--record`` (partition first), read the
hand-off views back and ran the project's checks. It took 62 minutes on 15 cores, with the flow at
8 threads and the sign-off command at 8 cores.

The layouts that it built are byte for byte those of runs dir_bank-r7 and boyle_dir-r11 in the
working tree (the DEF, netlists and parasitics of both levels have the same SHA-256 sums; the GDS files
differ only in their time stamps). The figures of the README and of the run records of dir_bank-r7
and boyle_dir-r11 therefore hold for this release.

Verdicts
--------

===========================  ===============================================================
Step                         Verdict
===========================  ===============================================================
sign-off, ``dir_bank``       SIGNOFF PASS: 28 passed; not applicable: frozen, antenna,
                             rebuilt, levels, faults, record
sign-off, ``boyle_dir``      SIGNOFF PASS: 29 passed; not applicable: frozen, antenna,
                             rebuilt, faults, record
hand-off read-back           74 items pass
project checks               FAIL: the floorplan check of the top (see below); every other
                             check passes
===========================  ===============================================================

``make signoff`` therefore ended with "3 passed, 1 failed". The sign-off excerpts of both levels are in
the record Sign-off runs, section "Release 1.0". ``record`` is not applicable because the runs wrote
their figures to ``runs/signoff.csv`` (committed with this record) rather than comparing with it.

The project checks
------------------

In the release run the top's floorplan check failed six items: the 24 um spine, and five partitions
against planned origins that still assumed 12 um vertical channels. The planned origins were
corrected afterwards (commit c3fbc45) and the checks were run again on the same build,
``make -k checks``, with these results::

    PASS floorplan dir_bank: 0 of 22 items failed (3_place.odb)
    FAIL channels               3 wider than 12 um: {west of u_bank0 to west edge 23.976 um} ...
    FAIL floorplan boyle_dir: 1 of 31 items failed (3_place.odb)
    PASS vt_share               (SLVT 20.1% over both levels)
    PASS hold_buffers           (top 5.27%, partition 1.41%, both levels 1.93%)
    PASS four-state: every control known after reset
    PASS scan shift: 6 chains
    PASS scan shift: 56 chains
    PASS flat timing func ss: 0 of 5 items failed
    PASS flat timing func ff: 0 of 5 items failed
    PASS flat timing shift ss: 0 of 5 items failed
    PASS flat timing shift ff: 0 of 5 items failed
    PASS clock table: 113 rows at ss and ff
    PASS cell census: 36530 cells of 4717.45 um2, 0 unclassified

The channel item is the one open target: the spine is 24 um wide against the 12 um limit (run
boyle_dir-r9 for the attempts at 12 um). It stands in ``signoff/pending``. Because of it, version 1.0
goes out not signed off against the whole specification, although the sign-off command passes at
both levels.

After the release run
---------------------

Later commits change the testbench (a check of each recall's opcode against its cause, commit 14d4d98),
the project's checks (the floorplan check's planned origins), one comment of the top's grid script,
documents and records. None changes the RTL, the constraints or a command of the flow. The function checks of the sign-off command
were run again with the new bench on the same layouts and pass at both levels (Sign-off runs,
section "Release 1.0"). CI (``.ci/run`` with an empty home folder) passed on commit 9d38e95 in a fresh
clone, 8 steps passed and none failed, in 19 minutes, and again on commit 8482a92, which carries the
new bench, in 16 minutes (8 passed, 0 failed). The commits after 8482a92 change documents, records
and one comment of the top's grid script, which CI does not read.

Not run
-------

The sign-off command's DRC deck ran on 404 of the top's 2,016 windows and 36 of the partition's 144,
as it samples them. Flat timing covers SS and FF, not TT. ``make model`` (the protocol models) was not
part of the release run. The hand-off views were not read by a chip-level router.

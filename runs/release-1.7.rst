Release 1.7
===========

Version 1.7 of Boyle-DIR rests on one ``make signoff`` from a clean clone of commit 5b1bdc1, with
``build/`` empty at the start. It ran both products side by side after copying the kit, each with a
log of its own: the 800 MHz product (partition and top from ``rtl/`` to GDS, hand-off views,
sign-off of ``dir_bank`` and ``boyle_dir``, read-back, project checks) and the 900 MHz grade (the
same for ``dir_bank_900`` and ``boyle_dir_900`` at 1.111 ns). It took 76.0 minutes on 15 cores,
with the flow at 8 threads for each product and the sign-off command at 7 cores for each. No ECO
stage is part of this version's build.

A first run of the same command from a clean clone of commit c4908d8, whose bench ran the refill
case at one gap of 2 cycles, took 72.8 minutes and gave the same verdicts, layouts and sign-off
figures, except the simulation times. The bench then took the gaps of 2 to 7 cycles (commit
d67c35a), and this run was made on the merge. The commits after 5b1bdc1 up to the tag change
documents only.

Verdicts
--------

===============================  ===============================================================
Step                             Verdict
===============================  ===============================================================
sign-off, ``dir_bank``           SIGNOFF PASS: 28 passed
sign-off, ``boyle_dir``          SIGNOFF PASS: 29 passed
sign-off, ``dir_bank_900``       SIGNOFF PASS: 28 passed
sign-off, ``boyle_dir_900``      SIGNOFF PASS: 29 passed
hand-off read-back               126 items pass for each product
project checks, 800 MHz          FAIL on the spine's channel width (pending) and on the mutant
                                 proof ``formal.own_entry``, which ended undecided
project checks, grade            FAIL on the spine's channel width and on the partition's
                                 utilization of 57.7% (both pending)
===============================  ===============================================================

``make signoff`` therefore ended with "4 passed, 1 failed" for each product. The sign-off lines::

    SIGNOFF PASS dir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS boyle_dir: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dir_bank_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS boyle_dir_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every other project check of either product passes: flat timing at SS and FF in both modes, scan
shift through every chain, the four-state run, both equivalence steps of each top and the grade's
partition, the notch trial, the wire plan, the hold gap, the partition inputs, hold buffers, SLVT
share and the RECALL_COUNT wrap case. Sign-off's lock check passed at all four levels, since the
clone stood beside the lock.

Rebuild
-------

The final DEF of every level (``dir_bank``, ``boyle_dir``, ``dir_bank_900``, ``boyle_dir_900``)
equals that of the working build's runs dir_bank-r8, boyle_dir-r22, dir_bank_900-r3 and
boyle_dir_900-r8 byte for byte, and every figure of the four sign-off reports equals the working
build's, except the simulation times of the bench. The layouts of this release are therefore those
runs.

Main figures
------------

=================================  ===========================  ===========================
Figure                             800 MHz                      900 MHz
=================================  ===========================  ===========================
Setup, SS, sign-off                partition +33.4, top +115.0  partition +22.1, top +6.1
Hold, FF, sign-off                 partition +12.4, top +9.1    partition +12.3, top +11.0
Flat timing, setup SS / hold FF    +36.2 / +12.5 ps             +20.6 / +11.9 ps
Insertion, flat, derated           435.0 ps SS, 309.7 ps FF     408.2 ps SS, 288.1 ps FF
Skew, flat                         68.8 ps SS, 61.0 ps FF       61.2 ps SS, 46.7 ps FF
Static drop at SS, top             VDD 1.57%, VSS 1.53%         VDD 1.79%, VSS 1.75%
Static drop at SS, partition       0.40%                        0.38%
Power, SS, workload                29.04 / 243.8 mW             33.18 / 277.7 mW
Hold buffers, SLVT, both levels    1.14%, 12.8%                 0.96%, 22.1%
Mutants, partition / top           27/30 18/20, 29/30 19/20     27/30 18/20, 29/30 19/20
=================================  ===========================  ===========================

Slack figures are in ps. Power is given as partition / block.

CI
--

``.ci/run`` with an empty home folder, in a fresh clone of commit 4c223fb, passed 16 steps and failed
none in 730 s. A run on commit 177243c, with the bench before commit d67c35a, passed the same 16
steps in 784 s.

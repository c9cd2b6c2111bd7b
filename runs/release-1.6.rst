Release 1.6
===========

Version 1.6 of Boyle-DIR rests on one ``make signoff`` from a clean checkout of commit 5ba35f5, with
``build/`` empty at the start. It ran both products side by side after copying the kit, each with a
log of its own: the 800 MHz product (partition, release 1.3 top, ECO 1 and ECO 2 on it, hand-off
views, sign-off of ``dir_bank`` and the ECO 2 top, ECO 1's copy bench, read-back, project checks) and
the 900 MHz grade (partition ``dir_bank_900`` and top ``boyle_dir_900`` from the twice-patched RTL at
1.111 ns, hand-off views, sign-off of both, read-back, the grade's project checks). It took 122.5
minutes on 15 cores, with the flow at 8 threads for each product and the sign-off command at 7 cores
for each. Each top's sign-off waited for the sign-off report of its own partition build.

Verdicts
--------

===============================  ===============================================================
Step                             Verdict
===============================  ===============================================================
sign-off, ``dir_bank``           SIGNOFF PASS: 27 passed
sign-off, ``boyle_dir_eco2``     SIGNOFF PASS: 29 passed
sign-off, ``dir_bank_900``       SIGNOFF PASS: 27 passed
sign-off, ``boyle_dir_900``      SIGNOFF PASS: 28 passed
bench of ECO 1's copy            design, bench and coverage pass
hand-off read-back               126 items pass for each product
project checks, 800 MHz          FAIL only on the spine's channel width
project checks, grade            FAIL on the spine's channel width, and the wire plan check: one
                                 planned link pin (``repeater_u_bank6_12_2/A``) at 155.1 ps
                                 against 150 ps on sign-off's SS extraction; every other check
                                 passes, flat timing, scan shift, four-state and both
                                 equivalence steps among them
lock, every configuration        PASS (``--only lock`` on all six configurations from a clone
                                 beside the lock, and ``signoff lock``)
===============================  ===============================================================

``make signoff`` therefore ended with "5 passed, 1 failed" for the 800 MHz product and "4 passed, 1
failed" for the grade. Sign-off's own slew limit passes on the grade's top; the wire plan's 150 ps is
the project's tighter aim for the planned links, and the one pin over it is a listed miss.

The 800 MHz product is unchanged: the final DEF of every 800 MHz level (partition, release top, ECO 1,
ECO 2) equals that of the release 1.5 run byte for byte, and the streams have the same content. The
grade's layouts equal those of runs dir_bank_900-r2 and boyle_dir_900-r4.

Main figures of the grade
-------------------------

=================================  ===================================
Figure                             900 MHz (dir_bank_900-r2, boyle_dir_900-r4)
=================================  ===================================
Setup, SS, sign-off                partition +28.7 ps, top +6.8 ps
Hold, FF, sign-off                 partition +11.7 ps, top +6.1 ps
Flat timing, setup SS / hold FF    +15.9 ps / +12.8 ps
Insertion, flat, derated           439.7 ps at SS, 301.3 ps at FF
Skew, flat                         64.4 ps at SS, 43.6 ps at FF
Static drop                        partition 0.36% / 0.33%, top 1.99% / 1.98%
Power, TT, workload                partition 32.93 mW, block 277.7 mW
Hold buffers, SLVT, both levels    0.99%, 19.1%
Mutants, top / partition           29 of 30 and 19 of 20 / 26 of 30 and 18 of 20
=================================  ===================================

CI
--

``.ci/run`` with an empty home folder, in a fresh clone of commit 8ab061a, passed 16 steps and
failed none in 636 s, the grade's function, partition flow and early sign-off steps among them.

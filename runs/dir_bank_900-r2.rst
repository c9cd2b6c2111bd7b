dir_bank_900-r2: the partition synthesized and laid out at 1.111 ns
====================================================================

The partition RTL of the shipped design (unchanged since 38743d3, since neither ECO touches it) was
taken from synthesis to the final database, stream and the SS, TT and FF views with the grade's
constraints and the 800 MHz layout settings, in ``build/dir_bank_900`` (``make
grade900.dir_bank.final``). It was given a whole sign-off run, which ended in SIGNOFF PASS.

Cause and fix
-------------

Run dir_bank_900-r1 found the walk's chain of maxima, the ripple adders behind the time SRAM's read
and the SRAM-to-SRAM update 92 to 119 ps short of 1,111 ps. Each was built for the 800 MHz clock,
and synthesis sizes its carry networks and compares by the clock it is given. Synthesis was run again
on the same RTL at 1,111 ps, which gave 20,738 cells against 19,690 at 1,250 ps (+5%) and met the
clock by its estimate. No RTL change was needed, so the grade has no RTL patch of its own, and the
outline, SRAM places, pins, tree and its early SRAM tap of 35 ps are those of dir_bank-r7.

Results
-------

From ``reports/*.metrics`` and the sign-off run (setup at SS, hold at FF, final figures extracted):

==========================  ==============  ==============
Figure                      dir_bank-r7     dir_bank_900-r2
==========================  ==============  ==============
Period                      1,250 ps        1,111 ps
Cells after synthesis       19,690          20,738
Utilization, placed         53.3%           54.7%
Cells, final                24,368          25,220
Cell area, final (um2)      3,826           3,900
WNS, placed (ps)            46.3            36.4
WNS, route (ps)             10.7            14.9
WNS, final (ps)             20.0            25.0
Hold at FF, final (ps)      11.8            12.8
Sign-off setup slack (ps)   32.9            28.7
Sign-off hold slack (ps)    11.7            11.7
Hold buffers                669 (1.41%)     453 (0.97%)
SLVT share                  21.0%           19.7%
Static drop, VDD and VSS    0.29%           0.36%, 0.33% (share 0.6%)
Router violations           0               0
==========================  ==============  ==============

The worst classes on the final layout with the flow's extraction (``scripts/timing_classes.tcl``
with CLASS_SLACK_MAX = 150): the SRAM-to-SRAM update +25.0 ps, the rebase walk +29.1 ps, SRAM reads
into registers +30.7 ps, other register paths +36.5 ps, writes into the SRAMs +36.8 ps, and the
ports +72.6 ps.

Sign-off (``make signoff.full.dir_bank_900``, 23 minutes at 6 cores)::

    PASS  slack        36 of 36 items passed, 138 s
    PASS  clocks       10 of 10 items passed, 851 s
    PASS  ir           2 of 2 items passed, 1141 s
    PASS  mutants      2 of 2 items passed, 1358 s
    figures: ... synth_cells=20734 die_area_um2=13412 core_area_um2=10249 cell_area_um2=3900.4
      power_mw=32.929 period_ns=1.111 setup_slack_ns=0.028718 hold_slack_ns=0.011704 ...
    SIGNOFF PASS dir_bank_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path in sign-off is the SRAM-to-SRAM update (``u_time.u_macro/rd_out[16]`` to
``wd_in[17]``), and the worst hold at FF runs from ``u_walk.fill_time[17]`` into the scan input of
``u_issue.stage_base[15]``. The port registers lie within 10.3 ps of their mean arrival at SS
(limit 55.6 ps). The mutant run caught 26 of 30 mutants and 18 of 20 control mutants, against 27 and
18 on dir_bank-r7, on the same RTL and the same locked bench; the survivors are listed in
Verification, section "900 MHz grade".

The floorplan check passes on ``3_place.odb`` (22 items, utilization 54.7% before the tree).
